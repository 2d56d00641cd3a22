# btb_top final report setup

# Give M8 and M9 their resistance
# The platform leaves M8 and M9 without resistance, which stops the power grid analysis of the final
# report; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Join the rails on the die's edges
# The grid leaves the first row's ground rail open, and the final report's grid check stops on it
# (PSM-0069), so the rails are joined here, ahead of the final database. The post-route ECO finds them
# joined.
source flow/btb_top/edge_rails.tcl
