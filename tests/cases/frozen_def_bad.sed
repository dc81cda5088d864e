# A bad input for check-top-eco-frozen: moves the first placed component of
# the final DEF along x (its x gains a leading 1000), which the check must report as a moved cell.
0,/+ PLACED ( \([0-9]*\) /s//+ PLACED ( 1000\1 /
