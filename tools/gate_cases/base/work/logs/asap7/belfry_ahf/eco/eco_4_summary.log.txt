generated-by: laypnr 0.25.0 source=a6fef608b6be
ECO verdict: PASS eco_drc: 0 router violations left
ECO verdict: PASS eco_setup_slack: worst setup slack 10.86 ps at slow, 99.30 ps at fast
ECO verdict: PASS eco_hold_slack: worst hold slack 20.40 ps at slow, 7.96 ps at fast
