violation type: Min Area
	srcs: net:n1 
	bbox = (12.0000, 73.9260) - (12.0300, 73.9440) on Layer M2
