# Cells added by placement repair join the supply nets at once, so every
# stage's database has no open supply pin.
global_connect
