# The hardened partition needs a size for hierarchical synthesis; any large one keeps it a module of its own.
setattr -mod -set gate_cost_equivalent 100000 =attn_partition
