route_violations 1
