generated-by: laypnr 0.25.0 source=a6fef608b6be
[INFO DRT-0199]   Number of violations = 0.
ECO route: 0 violations left
