# read after the partition's settings, with signals allowed up to TopMetal1, above the partition's top signal layer
export MAX_ROUTING_LAYER = TopMetal1
