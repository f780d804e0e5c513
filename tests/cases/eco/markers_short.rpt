violation type: Min Area
	srcs: net:n1 
	bbox = (10.3270, 73.9260) - (10.3550, 73.9440) on Layer M2
violation type: Short
	srcs: net:n1 net:n2 
	bbox = (10.3270, 73.9260) - (10.3550, 73.9440) on Layer M2
