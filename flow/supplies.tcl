# Supply connections

# Connect cells added by placement and repair
global_connect
