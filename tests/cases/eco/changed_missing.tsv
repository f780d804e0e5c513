n1	branch	u5/B
n4	full
