# chains 0 to 3 run through the four slices in the RTL; the top adds two on core_clk
# and one on fab_clk
set chains {
  {core_clk scan_in[4] scan_out[4]}
  {core_clk scan_in[5] scan_out[5]}
  {fab_clk scan_in[6] scan_out[6]}
}
