lal_lane-stage-checks: the flow's own checks on damaged inputs
===============================================================

The layout flow stops on four faults of its own: a constraint that names
nothing, an unconstrained endpoint, an illegal macro and an unconnected
supply. Each check was run once on the placed lane of run lal_lane-place-1
with one fault put in by hand, in a router session that loaded
``3_place.odb`` and sourced the same check as the flow.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - What it printed
   * - ``set_false_path -from [get_ports rx_lok]`` added to the constraints
     - log check after each stage
     - ``[WARNING STA-0366] port 'rx_lok' not found.`` and the stage fails
   * - ``rd_valid`` and ``rd_count`` left out of the output budgets
     - constraint check after detailed placement
     - ``There are 10 output ports missing set_output_delay``, 21 gaps, stage fails
   * - SRAM_A turned to R90
     - placement check after detailed placement
     - ``[ERROR DPL-0033] detailed placement checks failed``
   * - ``VDD`` of ``u_read_port.rd_valid`` disconnected
     - supply check after the grid and after detailed placement
     - ``1 supply pins are unconnected``

The illegal macro was caught by the router's own placement check, ahead of the
flow's check of macro orientation, which the floorplan check exercises
instead (run check_floorplan-bad-input).
