# Clock tree wire values

# Price the tree's wires as M5, the layer they are routed on; the platform's
# estimate is a thin layer's resistance and makes the tree too deep
set_wire_rc -clock -layer M5
