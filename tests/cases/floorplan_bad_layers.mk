# signals allowed up to TopMetal1, above the partition's top signal layer
export DIE_AREA = 0 0 1209.60 805.14
export CORE_AREA = 0 0 1209.60 805.14
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
