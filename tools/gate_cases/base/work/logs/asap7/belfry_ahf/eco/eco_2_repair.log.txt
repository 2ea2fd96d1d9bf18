generated-by: laypnr 0.25.0 source=a6fef608b6be
ECO global_route: slow setup 10.86 ps, hold 20.40 ps
ECO global_route: fast setup 99.30 ps, hold 7.96 ps
