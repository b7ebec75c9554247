# routing on M2 to M6, M1 for pin access
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# buffer for a port that the post-route ECO finds bare
export PORT_BUFFER = BUFx2_ASAP7_75t_R
