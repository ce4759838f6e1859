# M8 and M9 resistance
# The platform leaves both at zero, which stops the drop analysis with the
# straps of the block's supply pins on them. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
