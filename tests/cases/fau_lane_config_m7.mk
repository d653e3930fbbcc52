# routing settings that would let the partition use M7, which the top's clock trunk needs
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
