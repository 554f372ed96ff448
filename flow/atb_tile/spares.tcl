# START
# Release 1.0's routed tile, the tile of releases 1.0 and 1.1, and its extracted parasitics
set spare_start build/atb_tile/route.odb
set spare_start_parasitics build/atb_tile/route.spef

# PLAN
# Units served, as {name {register patterns} islands}: one island for every four lanes, split by place, and one
# beside the drain conversion, whose registers stand by the clock gates.
set spare_units {
  {lane  {g_lane[*].u_lane.*} 4}
  {drain {read_valid_q* read_lane_q* select_* dr_data* dr_valid*} 1}
}
# An island stands within this distance, in um along x and y, of the centroid of the registers that it serves.
set spare_reach 25.0
# A chain grows by one island's flops at most, and no chain passes 300 flops.
set spare_chain_growth 2
set spare_chain_limit 300
# Free sites are mapped in squares of this side, in um.
set spare_region 10.0

proc spare_keepouts {} {
  return {}
}
