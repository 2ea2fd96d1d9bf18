violation type: Open
	srcs: net:hold_net7
	bbox = ( 212.436, 88.020 ) - ( 212.490, 88.074 ) on Layer M2
