# SUPPLY PINS
# Buffers from placement repair and the scan stitch join the supply nets by the grid's own rules.
global_connect
