# Supply pins of placed cells

# Buffers that placement and repair add come without supply connections
global_connect
