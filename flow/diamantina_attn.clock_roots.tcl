# Top register tree roots
#
# One tree over the whole die for now: the tree builder takes the clock net from the port.
set tree_nets {}
