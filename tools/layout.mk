# clock tree options of the layout tool
# the tree builder trades skew for slack unless a bound is given
CTS_ARGS = -max_skew 30

# hold repair in the ECO stage pads only the endpoints that fail, not those that pass narrowly
ECO_HOLD_ARGS = -hold_missed_only
export ECO_HOLD_ARGS
