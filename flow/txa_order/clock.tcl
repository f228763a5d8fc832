# Order partition: clock settings

# Keep trunk nets on Metal4 and Metal5, and estimate clock wires on them.
set_routing_layers -clock Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
