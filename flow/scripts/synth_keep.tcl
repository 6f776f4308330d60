# TAP NETS
# A change after the base masks can only rewire spare cells to nets that the layout already has. These internal nets
# of the error decode, the result stage and the ring crossing would otherwise be merged away by synthesis. The
# floorplan stage sets dont_touch on them, so that buffer removal in placement keeps their names.
setattr -set keep 1 lpm_level$*/w:double_error
setattr -set keep 1 lpm_ring$*/w:accumulated lpm_ring$*/w:start lpm_ring$*/w:take lpm_ring$*/w:status_set
setattr -set keep 1 lpm_ring$*/w:read_here lpm_ring$*/w:write_here
setattr -set keep 1 papeete_lpm/w:event_node_failed
