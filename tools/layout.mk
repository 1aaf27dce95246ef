# Router settings beyond OpenROAD's

# Bound the clock tree
# The tree builder trades skew for slack unless -max_skew bounds it. At the partition the skew bound leaves
# 10 ps of the 60 ps budget for routing, and the slew aim keeps the typical clock slew under 60 ps. At the
# top it covers the registers and the partitions' pins with their own trees behind them, and leaves 40 ps of
# the 100 ps budget for routing and the partitions' own skew.
ifneq ($(filter cornice cornice_c4,$(DESIGN_NAME)),)
export CTS_ARGS = -max_skew 60 -max_slew 70
else
export CTS_ARGS = -max_skew 50 -max_slew 70
endif
