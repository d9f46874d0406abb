Nyssa-BMU specification
=======================

Nyssa-BMU is the wideband true-time-delay beam measurement unit of the sub-THz radio unit. It measures 64 beam hypotheses (a steering angle and a path delay each) on a captured pilot symbol of the 16-chain digital array and reports the best eight. It is built in ASAP7 at 1.2288 GHz as one top level, ``nyssa_bmu``, which holds eight copies of one hardened partition, ``band_slice``, and 32 SRAM macros. This document is the specification of the design. The ports, registers and beat formats that you see from outside are in :doc:`interface`, and the findings of the design review with the tests that cover them are in :doc:`design_review`.

Function
--------

The unit takes one 256-bit AXI4-Stream at the core clock. Each beat carries one subcarrier of 16 antennas as 8-bit I/Q, with no backpressure. Configuration beats arrive in band on the same stream and are flagged in ``s_axis_tuser``.

You load the ramp tables and the control register by configuration beats while the engine is disabled, and then enable it. The engine then measures continuously until you disable it. A measurement is a number of captures (1, 2, 4, 8 or 16), each followed by a sweep of all 64 hypotheses over the captured subcarriers. After the last sweep the unit sends the best eight hypotheses as one report of eight 64-bit beats on ``m_axis`` at the report clock.

Capture starts on a pilot beat, accepted while the engine waits, whose preceding accepted beat carried ``s_axis_tlast``. Any accepted beat with ``s_axis_tlast`` marks a symbol boundary in this way, whatever its kind and whatever the engine is doing, including the beat that enables the engine. After a reset the unit is not at a boundary. A pilot symbol has exactly 256 subcarriers for each active slice: 2,048 beats with all eight slices active, 512 with two. Configuration packets must never interrupt a pilot symbol. Pilot symbols that arrive during a sweep are skipped.

A capture is discarded, the malformed flag is set and the capture does not count when any of these happens, and the engine then waits for the next complete pilot symbol:

* ``s_axis_tlast`` comes on a pilot beat before the last expected one (a short symbol),
* the last expected pilot beat comes without ``s_axis_tlast`` (a long symbol),
* a beat that is not a pilot beat is accepted during the capture (a configuration beat, or a beat with ``s_axis_tuser`` = 0).

Cycles with ``s_axis_tvalid`` low may come anywhere in a symbol and have no effect.

Hypothesis grid
---------------

Hypothesis ``h`` (0 to 63) is steering angle ``h / 4`` and path delay ``h mod 4``. The 16 angles are uniform in the sine of the angle, and the four path delays are spaced on the scale of the group's delay resolution, 1 / (32 x 960 kHz) = 32.6 ns. The ramp table of each slice holds, for each hypothesis and antenna, a start phase and a slope across subcarriers. They follow from the delay law of "Newton-VFD aperture fill time correction", section 4, equation 28, in which each element's delay follows its position and the steering angle, and which splits each delay into a coarse and a fine part (equation 30). Here the coarse part is the start phase of a subband and the fine part becomes a phase ramp across its subcarriers, which corrects beam squint. The angle-step relation of "An Efficient Fractional Sample Delayer for Digital Beam Steering", section 2, equation 1, sets the 16 angles. The reference model computes the tables, and :doc:`model` gives the formulas, the constants (a 140 GHz carrier and half-wavelength spacing) and the grid.

Number formats
--------------

Every step below is exact in two's complement unless it says otherwise. The reference model and the RTL agree bit for bit.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - definition
   * - sample ``x``
     - 8-bit signed I and Q
     - antenna ``a`` in ``s_axis_tdata[16a+15:16a]``, I in the low byte
   * - pilot ``p``
     - 2-bit index
     - ``p = j^n`` with ``n = lfsr[1:0]``: 0 is 1, 1 is j, 2 is -1, 3 is -j
   * - de-rotated sample
     - 8-bit signed I and Q
     - ``x * conj(p)``: n = 0 (I, Q), 1 (Q, -I), 2 (-I, -Q), 3 (-Q, I); a negated -128 gives 127
   * - phase ``phi``
     - 16 bits unsigned, 65,536 to a turn
     - ``start + k * slope`` modulo 2^16 at local subcarrier ``k``
   * - lookup index
     - 10 bits
     - ``phi[15:6]``, quadrant ``q = phi[15:14]``, entry ``i = phi[13:6]``
   * - quarter-wave table ``T[i]``
     - 8 bits unsigned, 0 to 255
     - ``floor(255 * sin(pi * (2i + 1) / 1024) + 0.5)`` for i = 0 to 255
   * - weight ``w = c + js``
     - 9-bit signed, -255 to 255
     - q = 0: c = T[255-i], s = T[i]; q = 1: c = -T[i], s = T[255-i]; q = 2: c = -T[255-i], s = -T[i]; q = 3: c = T[i], s = -T[255-i]
   * - lane product ``y = x * w``
     - 17-bit signed I and Q
     - ``y.re = x.re * c - x.im * s``, ``y.im = x.re * s + x.im * c``
   * - beam sum ``B(k)``
     - 21-bit signed I and Q
     - sum of ``y`` over the 16 antennas of subcarrier ``k``
   * - group sum ``G(g)``
     - 26-bit signed I and Q
     - sum of ``B(k)`` for ``k`` = 32g to 32g + 31, group g = 0 to 7
   * - group power ``P(g)``
     - 32 bits unsigned
     - ``((G.re >>> 8)^2 + (G.im >>> 8)^2) >> 1``, with ``>>>`` an arithmetic (floor) shift
   * - scaled power
     - 32 bits unsigned
     - ``P >> count``, with ``count`` the log2 of the number of captures
   * - averaged power ``A(g)``
     - 32 bits unsigned
     - first capture: the scaled power; later captures: ``min(A + scaled, 2^32 - 1)``
   * - slice power ``S(h)``
     - 35 bits unsigned
     - sum of the eight ``A(g)`` of hypothesis ``h`` after the last capture
   * - band power ``BP(h)``
     - 38 bits unsigned
     - sum of ``S(h)`` over the active slices

The weight is the rotation ``exp(j * 2 * pi * (i + 0.5 + 256q) / 1024)`` scaled by 255, so a steering phase is stored as its negative in the ramp table.

The power scaling keeps a full-scale aligned pilot in range. Every lane product has a magnitude of at most ``|x| * |w|``, and ``|x|`` is at most 181.02 (both parts -128) while ``c^2 + s^2`` is at most 65,381 for every table entry. A group sum of 512 products therefore has ``|G|^2`` at most 512^2 x 32,768 x 65,381 = 5.616e14, below 2^49 = 5.630e14. The floor shift by 8 adds at most 2 x 2 x 2.37e7 / 256 + 2 = 3.7e5 to the sum of squares after it is divided by 2^16, which stays below 2^33, so ``P`` is below 2^32. The scaled powers of ``2^count`` captures then add to less than 2^32, and the saturation of the averaged power never acts on legal input. It is kept so that an out-of-range count cannot wrap the strongest beam to a small value.

Ranking
-------

The top ranks the 64 band powers of a measurement and keeps the best eight, highest power first. Equal powers rank by the lower hypothesis number. Each report beat carries its rank (0 is the best), hypothesis, band power, the status flags and the measurement number, as :doc:`interface` gives them.

Pilot sequence
--------------

The pilot index comes from a 16-bit Fibonacci LFSR that is loaded from the seed field of the control register at the first beat of every captured pilot symbol. Beat ``i`` of the symbol uses ``n = state_i[1:0]``, with ``state_0 = seed`` and ``state_{i+1} = {state_i[14:0], state_i[15] ^ state_i[13] ^ state_i[12] ^ state_i[10]}``. A seed of zero gives the pilot 1 on every beat.

Architecture
------------

Top level
~~~~~~~~~

The stream is registered at the notch corner. The data register loads only on a valid pilot or configuration beat, behind a clock gate. A configuration beat writes the control register or one 128-bit ramp word of one slice. The de-rotator multiplies each antenna by the conjugate pilot. The distributor sends beat ``i`` of a pilot symbol to active slice ``i / 256`` at address ``i mod 256``, with a write strobe for each slice. After the stream register and the decode and de-rotate register at the notch, the bus is registered once for each row of slices (0 to 2, 3 to 5, and 6 to 7) and then once for each slice next to its pins, and a slice's own copy loads only when that slice is written or receives a start. The control signals and the slice reset pass through the same stages. On the way back, each slice's results are registered next to the slice and again in the hub, where the powers of inactive slices are set to zero. Every slice therefore sees the same number of register stages in both directions, so all slices start each hypothesis in the same cycle and their results reach the band summer together. The band summer adds the active slices' powers for each hypothesis, and the sorter keeps the top eight by insertion, one hypothesis every 512 cycles.

Partition
~~~~~~~~~

Each slice holds its subband's pilots as two 256x128 captures, ``u_cap_lo`` for antennas 0 to 7 and ``u_cap_hi`` for antennas 8 to 15, one subcarrier a word, both written in the same cycle. The ramp table ``u_ramp`` (256x128) holds four {start, slope} pairs a word: antenna ``a`` of hypothesis ``h`` is at address ``4h + a / 4``, start in bits ``[32j+15:32j]`` and slope in ``[32j+31:32j+16]`` with ``j = a mod 4``. The accumulator ``u_acc`` (256x64) holds two groups a word at address ``4h + g / 2``, the even group in bits [31:0] and the odd one in [63:32].

With ``LANES`` steering lanes, one subcarrier takes ``16 / LANES`` cycles, so a hypothesis takes 256 x 16 / ``LANES`` cycles: 512 at 8 lanes and 1,024 at 4. In step ``t`` of a subcarrier, lane ``l`` serves antenna ``t * LANES + l``. The sequencer reads ``u_cap_lo`` for the first half of the steps and ``u_cap_hi`` for the second, once per half, and the read word is held for the other steps of that half.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - prefetch
     - ``slice_ramp``
     - four reads of ``u_ramp`` for the next hypothesis into shadow registers, during the current one
   * - phase
     - ``slice_ramp``
     - one 16-bit phase register for each antenna, loaded with the start and advanced by the slope once per subcarrier
   * - lookup
     - ``sincos_lut``
     - quarter-wave table, phase to cos and sin
   * - read
     - ``slice_capture``
     - capture read, registered straight out of the macro
   * - multiply
     - ``steer_lane`` x ``LANES``
     - complex multiply of sample and weight, two stages
   * - combine
     - ``beam_combiner``
     - adder tree over the lanes, the steps of a subcarrier added, the coherent group sum, then group power with pipelined squarers; the step and group sums are two-cycle accumulators (``split_accumulator``) that add the low half and then the high half with its carry
   * - accumulate
     - ``power_accumulator``
     - scaling, averaging over captures in ``u_acc``, and the slice power on the last capture

``u_acc`` has no write mask, so a word is written once per group pair. The even group's scaled power is held in a register until the odd group is done. On the first capture the word is written without a read. On later captures it is read, both halves are added with saturation, and it is written back. On the last capture it is read and not written, and the slice power goes to the top on ``res_valid`` and ``res_power``.

Timing of a measurement
~~~~~~~~~~~~~~~~~~~~~~~

A capture takes 256 beats for each active slice. A sweep takes 64 x 512 = 32,768 cycles at ``LANES`` = 8, plus the pipeline latency. The bench figure ``sweep_cycles`` counts core cycles from the one after the last captured beat to the one in which the first beat of the report is valid on ``m_axis``. It therefore includes the handover to the report clock, and is an upper bound on the sweep itself. The specification bounds ``sweep_cycles`` x ``LANES`` by 266,240, which leaves 512 cycles for latency at 8 lanes.

Between 64 hypotheses and the ``sweep_cycles`` bound after the last captured beat, the order of the measurement's end and a disable, a core reset or the first beat of a pilot symbol is free. The report is then sent whole or not at all, and the symbol is captured or skipped.

Control and abort
~~~~~~~~~~~~~~~~~

While the engine is enabled, every configuration write is dropped and flagged except a control write that clears ``enable``, and that write changes only ``enable``. Ramp tables, the number of active slices, the capture count and the seed therefore stay fixed through a measurement. Disabling the engine aborts the measurement synchronously: ``ctl_abort`` goes to the slices, the capture or sweep stops, and no report is sent for it.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``core_clk``
     - 0.8138 ns (1.2288 GHz, 1,280 times the 960 kHz subcarrier spacing)
     - stream, slices, summer, sorter, report handover
   * - ``report_clk``
     - 2.0345 ns (491.52 MHz), asynchronous to ``core_clk``; the report handover works from 122.88 MHz to 491.52 MHz, and timing closes at 491.52 MHz
     - report stream
   * - both, mode ``shift``
     - 10 ns
     - scan shift

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The logic behind it uses the synchronized reset synchronously. Each reset may be as short as one cycle of its own clock. Each side of the report handover tells the other that it is out of reset by an alive flag, which the other side synchronizes and which clears only its handshake there. A core reset therefore never cuts a report that the report domain has started. After its own reset, a side holds its handshake toggle and keeps its flag low for a dead time (64 ``core_clk`` cycles in the core, 8 ``report_clk`` cycles in the report domain), and clears the toggle in the second half of it. The other side then sees the flag fall before the toggle changes, and sees the cleared toggle before the flag rises. The core clears its toggle 32 cycles (26.0 ns) into its dead time, and the report domain needs up to three of its cycles to see the core's flag fall, so ``report_clk`` must be at least 115.2 MHz. The handover is specified from 122.88 MHz to leave a margin. ``test_mode`` bypasses the reset synchronizers.

Eight slice clock gates stand near the core clock root. The gate of slice ``s`` is enabled while any of these holds:

* the engine captures or sweeps and slice ``s`` is active,
* a capture or ramp write to slice ``s`` was issued in the last 16 cycles, which covers writes still in flight when a malformed capture ends,
* a ``ctl_start`` or ``ctl_abort`` was issued in the last 16 cycles, which covers the round trip of control and ``busy`` through the pin registers,
* slice ``s`` reports ``busy``,
* the synchronized core reset is asserted, or was released less than 16 cycles ago.

The request is registered twice: first on the top's own tree, then in the gate's enable register on a branch near the root (DR11). The second stage's input is then a single wire beside the gates, because the request terms come from registers across the hub whose clock arrives a few hundred ps after the enable register's. The enable register has no reset for the same reason, since the synchronized core reset also comes from across the hub. The request register resets to 1, so every gate opens in the second cycle of a core reset. A gate therefore follows its request two cycles later, and this leaves no spare cycle: with a third stage in a trial, eight of the ten bench runs and the top unit test ``abort reaches every slice`` failed.

Every slice therefore sees its reset and its ramp writes, and no macro enable is left asserted when a gate closes. Register banks with an enable get their own clock gates in synthesis, and each SRAM wrapper gates its macro's clock with the access enable, so a macro is clocked and its ``ce_in`` is asserted only on its access cycles. Every gate's test enable is ``scan_en``.

Full scan uses ASAP7's SDFH flops, which have no asynchronous reset, so all logic uses synchronous reset. Only the reset synchronizers keep asynchronous flops, which are outside the chains. Each slice has four chains. The top has one chain for its core domain and one for its report domain, and chains 0 to 3 of the top pass through the slices in the order 0, 1, 2, 5, 4, 3, 6, 7, so that each hop between partitions is short. No chain mixes domains or ends on a synchronizer's first stage.

Top clock plan
~~~~~~~~~~~~~~

The ``core_clk`` pin is on the notch's vertical edge at the corner (M4), and ``report_clk`` enters on the left edge at the hub. The ``core_clk`` tree has four branches. Each is built by query in ``flow/nyssa_bmu/cts_prepare.tcl`` and ``flow/nyssa_bmu/cts_repair.tcl``.

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - built by
     - target at SS
   * - early
     - the eight slice gates at the root, then the slice clock pins
     - a buffer at the root, BUFx12 repeaters at least 70 um apart, and pads after each gate
     - all eight pins within 20 ps, as early as the farthest slice allows
   * - slice registers
     - the registers inside each slice
     - the partition's own tree
     - pin arrival plus the partition's mean register latency (257.0 ps at SS, 156.5 ps at FF)
   * - top registers
     - the registers behind the top's own 63 ``core_clk`` clock gates and the free registers, the pin registers on the top side of every partition edge among them
     - the tree builder with its insertion-delay balancing, BUFx12 pads ahead of every gate and free register that arrives early, and a chain of BUFx12 stages at the root
     - every register within 50 ps, with the groups at the 95th percentile of the tree as built, and the mean equal to the slice registers' mean
   * - gate enables
     - the eight slice gate enable registers
     - the chain net whose arrival is nearest the midpoint between the gates and the latest top register, then BUFx12 pads of their own
     - that midpoint, within 10 ps

The slice gates and their enable registers are lifted off the clock while the tree builder runs, because its balancing made every branch as deep as the gate-to-partition wires (about 950 ps at SS in an early trial). The partition's mean register latency comes from the views' session (``band_slice_<corner>.clock``), which is also the reference of the partition's port budgets. Aligning the top's registers to it keeps both halves of the 0.407 ns budget at every partition edge, and since the chain and the partition's tree use the same buffer, the alignment carries over from SS to FF. The skew budget inside the top is 50 ps at SS, within the 25 ps setup uncertainty on each side of the mean, and the port registers must stay within sign-off's port skew bound. Every clock buffer sits in the hub, the spine or a channel, since rows exist only there, and every clock pin must see a slew under 60 ps. ``report_clk`` has a tree of its own and is not balanced against ``core_clk``, because every crossing is bounded by ``set_max_delay`` and closes through a synchronizer or a held register.

Floorplan
---------

Partition
~~~~~~~~~

The core is sized so that standard cells, taps and the four macros fill 53% of it after routing. With 28,000 cells (about 4,000 um2 before the growth from scan, the tree, hold buffers and repair) and 4,900 um2 of macros, that is about 17,000 um2, a rectangle of about 163 x 105 um. The four macros (16.72 x 84 um and 16.72 x 42 um, every pin on the west edge on M4) stand flush with the bottom edge in one row, each pin edge facing the logic it serves. The functional ports are on the top edge, and input and result registers sit right under it. Rows beside a macro are either at least 14 um wide or blocked, so that every row has taps. The slice routes on M1 to M6, with M1 and M2 rails, M5 and M6 straps, and its supply pins on the M6 straps.

Top
~~~

The outline is a W x H rectangle (W = 1.3 H) with the top-right notch of W/3 by 2H/5 removed, where the FFT block sits. Eight partitions fit only as two rows of three in the bottom arm and one row of two in the top arm.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - top arm
     - slices 6 and 7, mirrored (MX) so that their pins face down
   * - hub and spine
     - stream registers, de-rotator, distributor, slice clock gates, band summer, sorter, report domain at the left end
   * - upper row of the bottom arm
     - slices 3, 4 and 5, R0, pins facing the spine
   * - lower row
     - slices 0, 1 and 2, R0, pins facing a 12 um channel between the rows

With 5 um at the die edges, 12 um channels and a 15 um spine, the bottom arm stacks as 0.6 H = 5 + h + 12 + h + 15 = 2h + 32, and the width as W = 3w + 34. With W = 1.3 H and w x h = 17,000 um2 this gives w = 163, h = 105, W = 522 and H = 402 um, and leaves a hub 51 um tall in the top arm. The stream pins on both notch edges land directly in the hub and the spine. The worst capture path runs from the notch corner to slice 0's far pins, about 470 um, and is cut into three equal pipeline hops of about 160 um. The top routes to M7. M8 and M9 carry power from VDD/VSS bumps at a 50 um pitch over the whole outline except the notch.

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition routes on M1 to M6, so a top net that crosses a partition has only M7, which is vertical. M7 has a 0.064 um pitch, so a partition column of 173.88 um holds 2,716 tracks. The top's M7 straps (a VDD and a VSS strap of 0.544 um, 0.48 um apart, every 10.8 um) take about 26 tracks of every 169, which leaves about 2,300 tracks a column for signals. The lower row's nets must cross the middle row on them: 271 capture and control inputs and 24 results for each slice, and one clock, about 300 nets or 13% of a column's free tracks.

The flow's global router closes its top routing layer over a block whose abstract obstructs the layer below it, so with M7 as its top layer it routed no net over a partition, and every net to the lower row ran down a column channel and along the row channel, two times its Manhattan length (runs/nyssa_bmu_closure.rst). The top's global route therefore takes M8 as its top layer with no capacity: M7 then opens over the partitions, no signal gets an M8 guide, and the detailed router is given M2 to M7. The lower row's capture nets leave the hub's row registers and cross the middle row on M7 to the lower row's pin registers, 1.20 times their Manhattan length at global routing. Feed buffers in the hub right above each pin made the crossing straighter still (1.15 times) but crowded the hub's own logic, and feeds in the column channels did not help while M7 was closed, so the crossing uses no feeds.

As built
~~~~~~~~

The first synthesis of the partition at ``LANES`` = 8 gave 32,089 cells (3,556 flops), against the estimate of 28,000. The same quick synthesis of the partition gave 28,877 cells at 8 lanes and 19,538 at 4, so 8 lanes come nearest the estimate and stay. With the two-cycle accumulators and the squarer's products split in two steps, added for timing after the first routed sign-off run, the partition synthesizes to 36,212 cells. The partition's core was resized from the first synthesis for 53% after routing, at the planned aspect, to 171.72 x 110.70 um, with a die of 173.88 x 113.94 um. The top's outline follows from these by the same equations: W = 555.66 um and H = 433.35 um, so W/H is 1.28 rather than 1.3, with a notch of 185.22 x 173.34 um, channels of 11.88 um, a 15.12 um spine and a 54.27 um hub. The partition columns start on multiples of 0.432 um, the common multiple of the site width and the M5 pitch, so that the slices' pins stand on the top's routing tracks. The top's first synthesis gave 16,917 cells (5,820 flops) against the estimate of 13,000, most of the difference being the per-slice copies of the capture bus.

Timing budgets
--------------

The slice ports are registered at the pin, so each side of a top-to-slice path gets half of the core period: 0.407 ns of input delay and 0.407 ns of output delay at the slice, counted from the mean clock arrival at its registers. The stream input delay is 300 ps because the FFT is adjacent, and the report port's delay is 1.0 ns because the beam-management processor is across the die. Setup uncertainty is 25 ps and hold uncertainty 8 ps, at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at FF.

The port budgets of each level count from the clock pin of one of its own registers, the one whose clock arrives nearest the mean arrival of the level's registers. Hardened partitions and SRAM macros are not registers of the level that holds them, so the top's mean covers the top's own registers only. The register is chosen on the routed and extracted level in a timing session for each mode and corner, as sign-off chooses it (``at_mean_arrival``), so the fast corner can take another register than the slow one. Every timer of the project uses this choice:

.. list-table::
   :header-rows: 1

   * - timer
     - reference register
   * - sign-off
     - chosen in each mode and corner on the final database
   * - flat timing (``make flat-timing``)
     - chosen in the same way on the top's final database, in an ``openroad`` session of that mode and corner with sign-off's parasitics, and compared with the register in sign-off's constraints as read; a different register fails the check
   * - hand-off SDC (``nyssa_bmu_func.sdc``, ``nyssa_bmu_shift.sdc``)
     - the slow corner's register, named with ``-reference_pin``
   * - ECO sessions and the flow's final report
     - chosen on the database that they time, with both corners loaded, so the register is the one nearest the mean at both corners at once

The ECO sessions and the final report load both corners in one session, and a port delay can name one reference pin only. They therefore take the register nearest the mean at both corners together. The ECO also times the database before its repair, whose clock arrivals the repair moves. Each ECO round's report and the final summary name the register that they took.

The static IR-drop limit of 3% at 1.25 times full-sweep power is 2.4% at the sweep power that sign-off computes. It is shared as 0.4% inside a slice and 2.0% at the top.

RTL freeze
----------

The RTL is frozen at commit ``9919f5d``. Since the first freeze at ``0319b5f`` it has changed only in the report handover's behaviour at resets (:doc:`design_review`, R5). Its layouts are recorded in ``runs/nyssa_bmu_closure.rst``, Release 1.1.1. A later RTL change needs a reason from a report, a review finding or a failing test, and the commit that makes it names that reason.
