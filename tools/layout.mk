# Router settings beyond OpenROAD's

# Bound the clock tree
# The tree builder trades skew for slack unless -max_skew bounds it. The skew bound leaves 10 ps of the
# 60 ps budget for routing, and the slew aim keeps the typical clock slew under 60 ps.
export CTS_ARGS = -max_skew 50 -max_slew 70
