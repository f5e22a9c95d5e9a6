set chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
  {core_clk scan_in[2] scan_out[2]}
  {core_clk scan_in[3] scan_out[3]}
}
