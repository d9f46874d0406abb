Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was worked through later against the plan and the requirements. Each row gives the failing case, its severity, the fix that the specification now carries, and the bench run, script or flow run that covers it. Bench runs are named by their ``+test=`` argument (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The slice clock gates close whenever a slice is idle, so a slice never sees its reset or a ramp write made while the engine is disabled. A core reset in mid-sweep leaves the sequencer and a capture macro enable frozen.
     - serious
     - The gate is also open while a ramp write to the slice is in flight, while the synchronized core reset is asserted and for 16 cycles after, for 16 cycles after every start or abort, and while the slice reports ``busy``.
     - bench ``workload`` (tables loaded from power-up), ``core_reset``, ``config`` (disable in mid-sweep); SRAM enable assertions in ``band_slice``; the four-state Icarus run
   * - DR2
     - ``fakeram_256x64`` has no write mask, so a first capture that writes one group without a read overwrites the other group of the word.
     - serious
     - The even group is held in a register and each word is written once per group pair; later captures read, add and write both halves.
     - bench ``average`` (two captures of different data against the model)
   * - DR3
     - A full-scale aligned pilot gives a group power near 2^49, and 16 captures add 4 bits, so a 32-bit accumulator wraps and the strongest beam drops out.
     - serious
     - A fixed floor shift by 8 of the group sums and a shift right by 1 of the power keep it below 2^32, a shift by log2 of the count follows, and the add saturates. The bound is derived in :doc:`specification`.
     - bench ``fullscale`` (count 16, aligned full-scale pilot, against the model); model self-test of the bound
   * - DR4
     - The outline equations did not close (0.6 H = 2h + 47 against the quoted sizes).
     - serious
     - The bottom arm stacks as 0.6 H = 2h + 32.
     - the top floorplan run and ``scripts/check_floorplan.py``
   * - DR5
     - Each fakeram charges its clock energy on every edge, which with 50 um bumps puts the top's IR drop near 3% alone.
     - serious
     - Each SRAM wrapper gates its macro clock with the access enable. ``macro_mw`` makes up the requirement's figure for the busiest instance. M8 and M9 carry only power. The drop is split 0.4% slice and 2.0% top.
     - signoff ``ir`` at both levels with the bump feed points, release 1.1.1 layout: partition 0.195% on VDD and 0.165% on VSS; top 1.27% on VDD (8.87 mV at ``u_slice_5``) and 1.12% on VSS (7.86 mV at ``u_slice_0``), both under 2.0%. The first whole run read 7.73% on VSS along the hub's lowest row, which the second pass's grid joined to the straps (``runs/nyssa_bmu_signoff.rst``). Macro power and drop are estimates
   * - DR6
     - Clock-gating coverage holds only if counted flat, and the 260-bit stream register was ungated.
     - moderate
     - Coverage is counted flat and per level. The stream data register loads only on a pilot or configuration beat.
     - ``scripts/clock_gating.py`` on the release 1.1.1 final databases: 99.6% flat (38,266 of 38,422 flops), 48.1% in the partition alone, 97.3% in the top alone, every slice on a gated clock
   * - DR7
     - Scan ports cannot be registered at the partition pin, ``test_mode`` would be unread in the slice, and views written with ``scan_en`` held carry no scan arcs.
     - moderate
     - Only functional partition ports are registered. The slice has no ``test_mode``. Its views are written with ``scan_en`` free.
     - signoff timing of the top in mode ``shift``, release 1.1.1 layout: setup +7,026 ps at SS and hold +2.2 ps at FF, both passed; the scan shift simulation passes every chain of both levels on the release 1.1.1 routed netlists
   * - DR8
     - Results from the lower row could reach the band summer in different cycles from the upper rows.
     - moderate
     - The return path has the same register depth from every slice.
     - bench ``workload`` and ``quarter`` (band power against the model's sum of slice powers)
   * - DR9
     - After a reset or an enable inside a pilot symbol, capture would start in mid-symbol with no flag.
     - moderate
     - Capture starts only on the first pilot beat after a symbol boundary, and the unit is not at a boundary after reset.
     - bench ``config`` (enable inside a symbol), ``malformed`` (short, long and gapped symbols), ``core_reset``
   * - DR10
     - With pilots of the form (±1 ± j), swap and negate is not the conjugate multiply.
     - minor
     - The pilots are QPSK on the axes, and the LFSR restarts from its seed at every captured symbol.
     - model self-tests; every bench run compares reports with the model
   * - DR11
     - The slice gate enables come from registers clocked late, leaving 100 to 170 ps.
     - moderate
     - The gate-enable registers are clocked from a branch close to the root.
     - routed timing of the top, release 1.1.1 layout: ``make clock-report`` reads the gate-enable registers at 414.7 to 415.9 ps at SS and the gates at 54.2 to 56.9 ps. Sign-off's own slacks of mode ``func`` (``sta.tsv`` in ``build/signoff/nyssa_bmu/timing/func/SS`` and ``FF``) give the eight slice gate enables +231.5 to +246.0 ps of setup at SS and +241.3 to +247.5 ps of hold at FF, and the top's ``signoff run`` passes every slack item
   * - DR12
     - Path delays spaced by a sample would differ by under 0.1% in power.
     - minor
     - The four path delays are spaced on the scale of the group's delay resolution, 32.6 ns.
     - ``python3 model/grid_demo.py`` (each delay and angle wins on its own channel)
   * - R1
     - A disable just after a sweep starts closes the slice gates before ``ctl_abort`` reaches the slices, because the top still sees the old ``busy`` = 0. The slices freeze in mid-sweep with a macro enable asserted and resume later.
     - serious
     - Every start and abort holds the gates open for 16 cycles, longer than the round trip of control and ``busy`` through the pin registers, and ``busy`` then keeps them open.
     - bench ``config`` (disable within the first cycles of a sweep, then a correct next measurement)
   * - R2
     - A control write during a measurement (fewer active slices, another count) is accepted and corrupts the measurement without a flag.
     - serious
     - While enabled, every configuration write is dropped and flagged except one that clears ``enable``, and that write changes only ``enable``.
     - bench ``config``
   * - R3
     - The symbol boundary that starts a capture had two readings when the enabling beat carries ``s_axis_tlast``.
     - moderate
     - Every accepted beat with ``s_axis_tlast`` is a boundary, whatever its kind and state, and configuration packets never interrupt a symbol.
     - bench ``config`` (enabling beat with ``s_axis_tlast``, pilot symbol in the next cycle)
   * - R4
     - The fate of a malformed pilot symbol's capture was open, so model and RTL could disagree.
     - moderate
     - A short, long or interrupted symbol is discarded, flagged and not counted, and the next complete symbol is captured in its place.
     - bench ``malformed``; model self-tests
   * - R5
     - Each side of the report handover cleared its toggle at the first edge of its own reset, at the edge at which its alive flag fell. The other side sees both through separate synchronizers, so it could see the toggle change first: a report reset then set ``report_dropped`` with no report waiting or left it clear with one waiting, and a core reset let the report domain send the previous report again.
     - serious
     - After its own reset, each side holds its toggle, keeps its alive flag low for a dead time (64 ``core_clk`` or 8 ``report_clk`` cycles), clears the toggle in the second half of it, and then raises the flag. A side clears its toggle for the other side's reset only after it has seen that side's flag fall. ``report_clk`` must lie between 122.88 and 491.52 MHz.
     - bench ``report_reset_idle``, ``report_reset_waiting``; the handshake unit bench (``tests/unit/run_handshake_unit.sh``)

Lesser doubts that were not worked through are left to the flow: hold buffers at the fakeram input pins, a grid for the top's own cells, the capture bus reaching 470 um, and the seed being the same for every capture of one average.
