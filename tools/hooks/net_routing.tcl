# Revision bit nets on Metal2

# The router keeps a net's layer range from set_net_routing, so that a
# change of a revision bit is a Metal1, Via1 and Metal2 edit alone.
foreach net [revision_nets] {
  set_net_routing -layers Metal2 [$net getName]
}
if {[llength [revision_nets]] > 0} {
  step "[llength [revision_nets]] revision nets held to Metal2"
}
