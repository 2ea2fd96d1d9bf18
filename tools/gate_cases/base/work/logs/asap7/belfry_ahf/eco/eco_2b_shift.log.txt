generated-by: laypnr 0.25.0 source=a6fef608b6be
ECO shift_after: slow setup 4475.95 ps, hold 20.40 ps
ECO shift_after: fast setup 4692.67 ps, hold 8.36 ps
