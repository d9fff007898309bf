# Final report set-up

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
