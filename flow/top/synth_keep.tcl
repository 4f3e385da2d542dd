# Flat synthesis merges equal registers with equal inputs into one: the four configuration
# stages' broadcast registers and the four partitions' reset synchronizers. Each is kept whole
# so that it can sit beside its stripe.
setattr -mod -set keep_hierarchy 1 tex_top_config_stage*
setattr -mod -set keep_hierarchy 1 tex_reset_sync*
