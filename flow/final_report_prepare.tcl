# Final report

# The platform gives M8 and M9 no resistance, which stops the IR drop
# analysis of the grid's top straps. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
