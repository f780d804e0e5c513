n1	eco_tap_n1	M2	1000	1991	3000	2009
