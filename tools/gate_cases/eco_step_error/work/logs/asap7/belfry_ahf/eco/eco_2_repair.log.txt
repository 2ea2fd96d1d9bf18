generated-by: laypnr 0.25.0 source=a6fef608b6be
[ERROR GRT-0116] Global routing finished with congestion.
ECO global_route: slow setup 10.86 ps, hold 20.40 ps
