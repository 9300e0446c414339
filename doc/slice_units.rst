.. ------------------------------------------------------------------------------
.. slice_units.rst        Unit boundaries inside the column-group slice
.. ------------------------------------------------------------------------------

==================================
Digby-TCAL Slice Unit Boundaries
==================================

1. Structure
============

The slice is ``tcal_slice``. It holds the units below, one module per file. The
ports that cross between units are given here, so that every unit can be built
and tested alone. The behaviour seen at the slice's pins is the Interface
Specification's, sections 7 to 10.

================  ======  =====================================================================
Module            Count   Function
================  ======  =====================================================================
``slice_hit_in``  1       pin flops of ``hit_``, hit FIFO, ``hit_ready``
``slice_window``  1       P offsets in flops, two pipelined P:1 selects, return or ambient
``slice_steer``   1       routes increments to the six bank queues, merges, stalls the FIFO
``slice_bank``    6       queue and read-modify-write of one 256x64 bank, forwarding, clear
``slice_sweep``   1       reads and clears a pixel's 64 fine counts, M0, M1, M2, peak
``slice_cdu``     1       reads and clears a pixel's 32 code-density counts, width table
``slice_ctrl``    1       ``cfg_`` decode, states, records on ``mom_``, read-back on ``tbl_``
================  ======  =====================================================================

All units take ``clk_cal``, an active-high synchronous reset ``rst`` from a
register of the slice's reset pipeline, and ``test_enable`` (``scan_en``) for
their clock gates. Bank order is F0, F1, F2, F3, C0, C1 (index 0 to 5).

2. Maintenance port of a bank
=============================

Every bank has one maintenance port. ``slice_sweep`` drives those of F0 to F3,
and ``slice_cdu`` those of C0 and C1. The port is used only while the bank's
queue and pipeline hold no increment (``bank_idle``) or the bank has its
barrier at the head (``bank_drained``).

===================  ===  ======  ==================================================================
Signal               Dir  Width   Meaning
===================  ===  ======  ==================================================================
``mnt_valid``        in   1       read the word at ``mnt_addr`` and then write it as zero
``mnt_addr``         in   8       word address
``mnt_ready``        out  1       access taken at this edge when ``mnt_valid`` is high
``mnt_rvalid``       out  1       read data valid, exactly 2 cycles after the access was taken
``mnt_rdata``        out  64      the word as it was before the clear
===================  ===  ======  ==================================================================

One bank takes at least one maintenance access every two cycles.

3. Bank control
===============

The signals below connect ``slice_ctrl`` with the six banks.

===================  ===========  ======  ================================================================
Signal               From         Width   Meaning
===================  ===========  ======  ================================================================
``bank_clear``       ctrl         1       pulse: zero all 256 words (``CLEAR`` command)
``bank_clear_busy``  bank         1       high from the pulse until every word is written
``bank_idle``        bank         1       no increment queued or in flight, no barrier
``bank_drained``     bank         1       the barrier is at the head and nothing is in flight
``bank_release``     ctrl         1       pulse: pop the barrier (end of the sweep)
``stats_clear``      ctrl         1       pulse at ``ARM``: zero the marked-word count
``marked_count``     bank         16      marked hit words applied since ``stats_clear``
===================  ===========  ======  ================================================================

4. Window control
=================

``slice_window`` holds the offsets. ``slice_ctrl`` writes and reads them.

===================  ===========  ======  ================================================================
Signal               From         Width   Meaning
===================  ===========  ======  ================================================================
``count_enable``     ctrl         1       state is COUNT; hits are dropped while low
``pass_base``        ctrl         7       pass base
``off_we``           ctrl         1       write offset ``off_addr``
``off_add``          ctrl         1       with ``off_we``: add ``off_wdata`` (signed) instead of set
``off_init``         ctrl         1       pulse: set every offset to ``off_wdata``
``off_addr``         ctrl         7       pixel p
``off_wdata``        ctrl         15      value or delta
``off_raddr``        ctrl         7       pixel p to read
``off_rdata``        window       15      offset of ``off_raddr`` as it was one edge earlier
``mark_out``         window       1       pulse: the mark has left the window for the steer
``outside_hits``     window       2       hits dropped this cycle as outside the group
===================  ===========  ======  ================================================================

``off_rdata`` is registered: it shows the offset addressed in the previous cycle.

5. Sweep and code-density units
===============================

``slice_ctrl`` runs the sweep pixel by pixel. For pixel p it starts
``slice_sweep`` and ``slice_cdu`` together, waits for both results, decides
``m0_ok`` and tells the code-density unit whether to write the row, then sends
the pixel's record.

===================  ===========  ======  ================================================================
Signal               From         Width   Meaning
===================  ===========  ======  ================================================================
``pix_start``        ctrl         1       pulse: start pixel ``pix``
``pix``              ctrl         7       pixel p
``sw_valid``         sweep        1       moments of the pixel ready, held until ``pix_start``
``sw_m0``            sweep        24      M0
``sw_m1``            sweep        28      M1
``sw_m2``            sweep        34      M2
``sw_peak``          sweep        6       peak bin
``cd_valid``         cdu          1       measurement ready, held until ``cd_commit``
``cd_n``             cdu          21      N
``cd_n_ok``          cdu          1       N >= ``n_min`` and N > 0
``cd_worst``         cdu          11      worst residual (0 unless ``cd_n_ok``)
``cd_commit``        ctrl         1       pulse: finish the pixel
``cd_write``         ctrl         1       with ``cd_commit``: write the updated row
``cd_done``          cdu          1       pulse: the row write (if any) is complete
``n_min``            ctrl         16      ``N_MIN``
``gain_shift``       ctrl         3       ``GAIN_SHIFT``
===================  ===========  ======  ================================================================

The code-density unit also owns the width table's wrapper and gives
``slice_ctrl`` a row port for ``INIT``, width loads and ``READBACK``.

===================  ===========  ======  ================================================================
Signal               From         Width   Meaning
===================  ===========  ======  ================================================================
``row_valid``        ctrl         1       row access, taken when ``row_ready``
``row_write``        ctrl         1       write ``row_wdata`` to row ``row_addr``; else read it
``row_addr``         ctrl         6       pixel p
``row_wdata``        ctrl         256     row to write
``row_ready``        cdu          1       the port is free (the unit is not measuring)
``row_rvalid``       cdu          1       read data valid, exactly 2 cycles after the access was taken
``row_rdata``        cdu          256     row read
===================  ===========  ======  ================================================================
