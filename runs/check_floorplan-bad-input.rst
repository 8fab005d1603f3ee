check_floorplan-bad-input: the floorplan check on a damaged layout
===================================================================

The placed DEF of run lal_lane-place-1 was copied with three faults put in by
hand: SRAM_A turned to R90, ``rx_data[5]`` moved to the north edge, and the
flop ``u_read_port.rd_valid`` moved into the A/B channel's halo. The check
found all three, beside the utilisation miss that the real layout has::

   MISS: macros: macro u_buffer.u_sram_a.u_macro is E; only R0 (N) and MX (FS) keep the Metal4 supply pins upright
   MISS: macros: SRAM_A u_buffer.u_sram_a.u_macro is E, planned R0 with its pins down
   MISS: halos: 1 cells inside a 20.0 um macro halo, such as ['u_read_port.rd_valid$_DFF_PP0_']
   MISS: utilisation: utilisation 33.8% lies outside 47.0..53.0% around the 52.0% target; at 900.0 um that area takes 226 rows (854.28 um)
   MISS: pins: pin rx_data[5] at (378.24, 1311.3), planned on the south edge
   check_floorplan: 5 misses, 4 not on the pending list

In a second run the top's placed DEF was given as well, with ``u_lane1``
moved 0.24 um east, off the 0.48 um pitch::

   MISS: lanes: lane origins [('u_lane0', 29.76), ('u_lane1', 959.76), ('u_lane2', 1889.28), ('u_lane3', 2819.04)], planned (29.76, 959.52, 1889.28, 2819.04)
   MISS: lanes: u_lane1 at 959.76 7.56, off the 0.48 um pitch or the strip

In a third run the placed netlist lost the scan data connection of one flop
of chain 0::

   MISS: chains: chain 0 does not run from scan_in[0] to scan_out[0] (last flop u_comma_align.window_q[3]$_DFF_PP0_)
   MISS: chains: 662 scan flops on no chain, such as ['u_block_decoder.code_error_q$_DFF_PP0_', ...]

The scan enable tree was not damaged in any run.

Top mode
--------

The check's top mode was run on the placed top of run top-place-3 with three
faults put into a copy of its DEF by hand (``u_lane1`` moved 0.24 um east,
``rx_data2[5]`` moved to the north edge, ``hwdata[3]`` moved down the west
edge below the band) and the scan input of ``u_regs.u_event_sync.q`` tied
low in a copy of its netlist. It found all four::

   MISS: lanes: lane origins [('u_lane0', 29.76), ('u_lane1', 803.76), ('u_lane2', 1577.28), ('u_lane3', 2351.04)], planned (29.76, 803.52, 1577.28, 2351.04)
   MISS: lanes: u_lane1 at 803.76 7.56, off the 0.48 um pitch or the strip
   MISS: pins: pin hwdata[3] at (0.36, 300.0), planned on the west edge of the band
   MISS: pins: pin rx_data2[5] at (1877.28, 1269.72), planned on the south edge under u_lane2
   MISS: chains: chain 9 does not run from scan_in[9] to scan_out[9] (last flop u_regs.u_event_sync.meta_q$_DFF_PP0_)
   MISS: chains: chain 9 ends on synchronizer first stage u_regs.u_event_sync.meta_q$_DFF_PP0_
   MISS: chains: 123 scan flops on no chain, such as [...]
   check_floorplan_top: 7 misses, 3 not on the pending list

The moved lane also showed in the channels it left (30.0 and 29.52 um), both
still within the 30 um limit. The layer and supply checks were not damaged.
