# each list runs west to east, buses bit by bit as written

# north edge, under the lookup port of the top
set pin_order(north) {
  lookup_req_valid
  lookup_req_index[0:9]
  lookup_rsp_valid
  lookup_rsp_entry[0:111]
  lookup_rsp_flags[0:2]
}

# south edge, west half
set pin_order(south_west) {
  table_req_valid
  table_req_op[0:1]
  table_req_index[0:9]
  table_req_data[0:127]
  rst_n
  slice_valid
  slice_bits[0:31]
  slice_block[0:4]
}

# south edge, middle
set pin_order(south_middle) {
  clk_core
}

# south edge, east half
set pin_order(south_east) {
  slice_adjacency[0:9]
  slice_replacement[0:9]
  slice_op[0:1]
  slice_last
  slice_credit
  lane_done
  lane_uncorrectable
  scan_en
  scan_in[0:3]
  scan_out[0:3]
  table_rsp_valid
  table_rsp_data[0:127]
}
