# SPARE CLUSTERS
# Each cluster is placed at the centre of the registers whose names begin with one of its anchor prefixes. Its
# gates are counted from the poison change's gate list with one of each kind left over, and a buffer and a delay
# cell for repairs after a change. Each tie cell drives at most spare_tie_loads inputs. Each flop entry names a
# register whose clock net the spare flop shares, so that the tree builder hangs the spare on that register's leaf.
set ::spare_flavor ASAP7_75t_L
set ::spare_flop SDFHx1
set ::spare_tie TIELOx1
set ::spare_radius_um 12.0
set ::spare_tie_loads 24

proc spare_level_cluster { level } {
  set prefix "g_level\[$level\].u_level"
  return [dict create \
    anchor [list ${prefix}.syndrome_low_c ${prefix}.syndrome_high_c ${prefix}.parity_c] \
    gates {NOR3x1 3 XOR2x1 2 OR2x2 2 NOR2x1 2 AND2x2 1 INVx1 1 NAND2x1 1 BUFx2 1 HB1xp67 1} \
    flops [list word ${prefix}.parity_c core ${prefix}.read_c]]
}

set ::spare_clusters [dict create]
for { set level 0 } { $level < 16 } { incr level } {
  dict set ::spare_clusters level$level [spare_level_cluster $level]
}
dict set ::spare_clusters result [dict create \
  anchor {u_result.hit_t u_result.node_failed_t u_result.node_failed_r u_result.node_failed_c
    u_result.lookup_c u_result.node_failed_q} \
  gates {NOR3x1 3 NOR2x1 2 OR2x2 2 INVx1 1 NAND2x1 1 BUFx2 1 HB1xp67 1} \
  flops {r u_result.node_failed_r c u_result.node_failed_c q u_result.node_failed_q core u_result.lookup_c}]
dict set ::spare_clusters ring [dict create \
  anchor {u_ring.accumulator u_ring.payload_count u_ring.status u_ring.in_addr u_ring.ring_out_data} \
  gates {AND2x2 2 NOR3x1 4 AOI22x1 2 INVx1 5 NAND4xp75 2 NAND3x1 2 OR3x1 2 NOR2x1 5 OR2x2 2 BUFx2 1 HB1xp67 1} \
  flops {core u_ring.request core_leftover u_ring.request payload u_ring.payload_count \
    payload_leftover u_ring.payload_count ring u_ring.status ring_leftover u_ring.status}]
dict set ::spare_clusters south [dict create \
  anchor {u_ingress. u_update.} \
  gates {INVx1 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 NOR3x1 1 XOR2x1 1 AOI22x1 1 BUFx2 1 HB1xp67 1} \
  flops {core u_ingress.issue core_leftover u_ingress.issue}]
