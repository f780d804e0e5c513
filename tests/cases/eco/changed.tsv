n1	branch	u5/B
n3	full
