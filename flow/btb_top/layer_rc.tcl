# btb_top supply layer resistance

# Give M8 and M9 their resistance
# The platform leaves M8 and M9 without resistance, which stops the power grid analysis of the final
# report; the values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
