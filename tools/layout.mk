# clock tree options of the layout tool
# the tree builder trades skew for slack unless a bound is given
CTS_ARGS = -max_skew 30
