Reference model
===============

The reference model in ``model/`` computes, bit for bit, the reports that ``nyssa_bmu`` sends for a given stream of accepted beats. It follows the number formats of :doc:`specification` and the beat formats and rules of :doc:`interface`. It also computes the ramp tables of the hypothesis grid and builds the pilot symbols of test channels. It needs Python 3 and NumPy only.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/bmu_model.py``
     - the bit-exact engine, with the lookup table, LFSR, de-rotation, power path, ranking and report beats
   * - ``model/ramp_tables.py``
     - the hypothesis grid and the ramp words of each slice
   * - ``model/channel.py``
     - plane-wave pilot symbols with path delay, calibration error and noise
   * - ``model/grid_demo.py``
     - the check that every hypothesis wins on its own channel
   * - ``model/test_model.py``
     - self tests of the model

Using the model
---------------

Put ``model/`` on the Python path (for example ``PYTHONPATH=model``) and import ``bmu_model``, ``ramp_tables`` and ``channel``. Every word is a Python integer in the bit layout of :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - call
     - result
   * - ``sincos_table()``
     - the 256 entries of the quarter-wave table ``T``
   * - ``weight(phase)``
     - ``(c, s)`` of a 16-bit phase
   * - ``lfsr_states(seed, count)``
     - LFSR states 0 to ``count - 1``, the first being the seed
   * - ``derotate_beat(tdata, state)``
     - the de-rotated 256-bit beat for the pilot ``state[1:0]``
   * - ``slice_group_powers(capture, ramp)``
     - ``P[h][g]`` of one slice from its 256 de-rotated capture words and 256 ramp words
   * - ``rank_hypotheses(band_powers)``
     - the best eight ``(h, power)``, ties to the lower ``h``
   * - ``config_beat(target, address, payload)``, ``control_value(enable, slices, count, seed)``, ``ramp_config_beats(tables)``
     - configuration beats and the control register value
   * - ``ramp_tables.ramp_tables(calibration)``
     - eight lists of 256 ramp words, with the calibration folded into the start phases
   * - ``ramp_tables.grid()``
     - the 64 ``(angle, delay)`` pairs in radians and seconds, ``h = 4 * angle index + delay index``
   * - ``channel.pilot_symbol(angle, delay, seed, slices, amplitude, calibration, noise, rng)``
     - the ``s_axis_tdata`` words of one pilot symbol, 256 for each active slice

``Engine`` models the whole unit at the level of accepted beats. You call ``beat(tdata, tuser, tlast)`` for every beat that the unit accepts and leave out the cycles with ``s_axis_tvalid`` low. When enough idle time has passed for the sweep of a completed capture to end, you call ``sweep_done()``. A pilot beat that you give between a completed capture and ``sweep_done()`` arrives during the sweep and is skipped. A flag raised before ``sweep_done()`` is reported by the report that this sweep finishes. ``core_reset()`` returns the control register, the boundary, the flags and the measurement number to reset. The ramp tables are kept, as the macros keep them.

Every finished report is appended to ``reports`` as a ``Report`` with the fields ``number``, ``entries`` (eight ``(h, band power)``, best first), ``config_dropped``, ``malformed`` and ``report_dropped``, and ``beats()`` gives its eight ``m_axis_tdata`` words. ``band_powers`` and ``slice_powers`` hold all 64 band powers and the slice powers of the active slices. The model cannot see the report clock, so it takes every report as delivered until you tell it otherwise. The flags of every later report are then recomputed.

.. list-table::
   :header-rows: 1

   * - what the bench saw
     - call
     - next delivered report
   * - report dropped at once, because the previous handover was not acknowledged
     - ``drop_report(index)``
     - ``report_dropped`` set, and the flags of the dropped report carried into it
   * - report dropped by ``report_rst_n`` while it waited for the report domain
     - ``drop_report(index, handed_over=True)``
     - ``report_dropped`` set, and the flags of the dropped report lost with it

A report that follows a ``core_reset()`` carries only what happened after the reset.

The model reads one rule in the following way. A configuration beat that clears ``enable`` inside a captured symbol discards the capture and sets ``malformed``, like any other configuration beat there, and it also aborts the measurement.

Hypothesis grid
---------------

The array is a uniform line of 16 elements. A plane wave from angle θ reaches element ``a`` with the delay τ\ :sub:`a` = a d sin θ / c after element 0, as in "Newton-VFD aperture fill time correction", section 4, equation 28. Each element needs its own delay to realign the wavefront, as in the delay-line model of "An Efficient Fractional Sample Delayer for Digital Beam Steering", section 1. Subcarrier ``m`` of the band (``m = 256 s + k``) is at f\ :sub:`m` = f\ :sub:`c` + (m - 1024) x 960 kHz.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - carrier f\ :sub:`c`
     - 140 GHz
   * - element spacing d
     - half a wavelength at the carrier, c / (2 f\ :sub:`c`) = 1.0707 mm
   * - delay step δ of the angle grid
     - 1 / (32 f\ :sub:`c`) = 0.223 ps
   * - angle ``i`` (0 to 15)
     - sin θ\ :sub:`i` = (2i - 15) / 16, from -69.64 to 69.64 degrees
   * - path delay ``j`` (0 to 3)
     - τ\ :sub:`j` = j / (32 x 960 kHz), steps of 32.55 ns

The angle-step relation of "An Efficient Fractional Sample Delayer for Digital Beam Steering", section 2, equation 1, places delay level n at sin θ\ :sub:`n` = n c δ / d. The grid takes the odd levels n = 2i - 15, so adjacent angles differ by 1/8 in sine and each beam sits on the first nulls of its neighbours at the carrier. The path delays are one group delay resolution apart. A delay error of one step turns the phase once round a 32-subcarrier group, so its coherent group sum vanishes.

The Newton-VFD paper splits each delay into a coarse and a fine part (section 4, equation 30). Here the coarse part is the start phase of a subband and the fine part is the phase ramp across its 256 subcarriers, which removes beam squint. On hypothesis ``h = 4i + j``, antenna ``a`` of slice ``s`` receives the pilot with the phase -2π f\ :sub:`m` (τ\ :sub:`a` + τ\ :sub:`j`) + e\ :sub:`s,a`, where e\ :sub:`s,a` is the calibration error of that antenna in that subband. The ramp table stores the negative of this phase. In units of 2\ :sup:`-16` turn, rounded to nearest and taken modulo 2\ :sup:`16`, the entries are:

* start = f\ :sub:`256s` (τ\ :sub:`a` + τ\ :sub:`j`) - e\ :sub:`s,a` / 2π
* slope = 960 kHz x (τ\ :sub:`a` + τ\ :sub:`j`)

``channel.pilot_symbol`` builds the same wave with the same calibration error, quantizes it to 8-bit I/Q and multiplies each beat by its pilot j\ :sup:`n`, so that the de-rotation of the unit restores the wave.

Grid check
----------

``python3 model/grid_demo.py`` loads the tables of a random calibration (spread ±π) into the engine, builds a full-band channel at each of the four path delays for six angles, both ends included, and measures each with one capture. The amplitude is 90 LSB with 4 LSB of noise on I and Q. The script exits with a non-zero status if any channel is won by another hypothesis. The margin is the power of the winner over the runner-up, and the delay margin is its power over the best of the other three delays at the same angle. This is its output:

.. list-table::
   :header-rows: 1

   * - h
     - angle (degrees)
     - delay (ns)
     - winner
     - runner-up
     - margin (dB)
     - delay margin (dB)
   * - 0
     - -69.64
     - 0.00
     - 0
     - 60
     - 24.3
     - 51.0
   * - 1
     - -69.64
     - 32.55
     - 1
     - 61
     - 24.2
     - 50.2
   * - 2
     - -69.64
     - 65.10
     - 2
     - 62
     - 24.2
     - 50.4
   * - 3
     - -69.64
     - 97.66
     - 3
     - 63
     - 24.3
     - 50.0
   * - 12
     - -34.23
     - 0.00
     - 12
     - 60
     - 37.5
     - 50.9
   * - 13
     - -34.23
     - 32.55
     - 13
     - 61
     - 37.3
     - 51.0
   * - 14
     - -34.23
     - 65.10
     - 14
     - 62
     - 37.1
     - 50.5
   * - 15
     - -34.23
     - 97.66
     - 15
     - 63
     - 37.3
     - 50.2
   * - 24
     - -10.81
     - 0.00
     - 24
     - 60
     - 42.3
     - 50.9
   * - 25
     - -10.81
     - 32.55
     - 25
     - 61
     - 42.3
     - 50.4
   * - 26
     - -10.81
     - 65.10
     - 26
     - 62
     - 42.3
     - 50.6
   * - 27
     - -10.81
     - 97.66
     - 27
     - 63
     - 41.7
     - 50.3
   * - 36
     - 10.81
     - 0.00
     - 36
     - 0
     - 41.9
     - 50.4
   * - 37
     - 10.81
     - 32.55
     - 37
     - 1
     - 42.0
     - 50.6
   * - 38
     - 10.81
     - 65.10
     - 38
     - 2
     - 42.3
     - 50.5
   * - 39
     - 10.81
     - 97.66
     - 39
     - 3
     - 42.0
     - 50.9
   * - 48
     - 34.23
     - 0.00
     - 48
     - 0
     - 37.2
     - 51.2
   * - 49
     - 34.23
     - 32.55
     - 49
     - 1
     - 37.3
     - 50.7
   * - 50
     - 34.23
     - 65.10
     - 50
     - 2
     - 37.5
     - 50.9
   * - 51
     - 34.23
     - 97.66
     - 51
     - 3
     - 37.5
     - 50.5
   * - 60
     - 69.64
     - 0.00
     - 60
     - 0
     - 24.2
     - 50.7
   * - 61
     - 69.64
     - 32.55
     - 61
     - 1
     - 24.3
     - 51.4
   * - 62
     - 69.64
     - 65.10
     - 62
     - 2
     - 24.3
     - 50.9
   * - 63
     - 69.64
     - 97.66
     - 63
     - 3
     - 24.3
     - 50.7

Every channel is won by its own hypothesis. The runner-up is always the beam at the far end of the grid with the same delay. Its sine differs by 2 - 1/8, so it is the grating-lobe neighbour of the steered beam, and its delays differ the most across the aperture, so squint lifts it out of its null at the band edges. The margin is therefore smallest at the ends of the grid. With ``--all`` the script runs all 16 angles, and all 64 channels are won by their own hypothesis.

Self tests
----------

Run ``python3 model/test_model.py``, which reports each test as it runs, or ``python3 -m pytest model/test_model.py``. The tests cover every number format with hand-worked values, the power bound of :doc:`specification` at full scale, the capture, boundary, configuration and flag rules, and the ramp entries of the grid. They compare the vectorized power path with a plain loop and check that a full-band sweep takes well under a second.
