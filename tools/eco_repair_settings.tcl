# Settings of the router's repair for the ECO stages on a finished layout
#
# Setup repair goes on past the worst end while the clock is missed, so that the other ends within reach close
# too. Effort and the area price stay at their defaults, because a routed or placed design has its cells set
# and each extra change is a net to route again.
set_opt_config -close_reachable 1
