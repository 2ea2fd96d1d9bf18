route_violations 0
