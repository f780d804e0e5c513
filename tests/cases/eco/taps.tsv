n1	eco_tap_n1	M2	10332	73926	10710	73944
