First route of the top
======================

The top was taken through its clock tree, global route and detailed route
against the routed tile's views. The tree meets its targets: top registers
at 545 to 583 ps from the corner pin (limit 595), ``clk_axi`` registers at
572 ps at most (limit 714), 38 ps of spread over the top's registers. The
detailed route did not converge and was stopped at its 20-minute limit with
2,680 router markers, clustered at x 220 to 280 um, y 80 to 160 um.

Timing after extraction (the flow's own report)::

   Startpoint: acc_rsp_data[73] (input port clocked by clk)
   Endpoint: g_return[0].u_return_lane.return_valid[3]$_DFF_P_
                                   -64.42   slack (VIOLATED)
   Startpoint: g_column[4].u_column.column_port[0]$_DFF_P_
   Endpoint: g_port[2].u_output_fifo.read_data[137]$_DFFE_PP_
                                   -40.18   slack (VIOLATED)
   Startpoint: axil_aresetn (input port clocked by clk_axi)
   Endpoint: u_reset_control.axil_sampled_n$_DFF_P_
                                   -83.95   slack (VIOLATED)  (hold)

The whole sign-off run on this layout (read in full) added two faults of
the flow, beyond the router's 281 shorts and 27 opens:

* each trunk buffer and its output net had one name, so the netlist that the
  sign-off command writes could not be read back, and every check that needs
  it stopped;
* the extracted SPEF held a net with an empty connection section, which the
  timer refused, so no slack was measured.

Diagnosis. The top's hold repair added about 7,400 hold buffers, most on
paths from top registers and ports into the tiles, where the top's 560 ps
tree derated 5% early and late costs 50 to 85 ps of hold. They filled the
strip and crossed the router's worst region. The input paths on the east
edge ran through weak slew buffers and hold buffers to registers placed far
from the pins.

Fixes for the next run: the tile pads 60 ps of hold at its registered pins
inside the tile, the trunk and balance nets get names of their own, the
east-end registers are placed by the east pins, and the tile's ports get
buffers.
