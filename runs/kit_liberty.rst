Sign-off on the kit's Liberty
=============================

Up to release 1.2, sign-off timed the standard cells with the copy of the
kit's Liberty in the layout flow's platform (release 0.1.3), and the
64x64 memory with the platform's view, while the layout flow, flat timing
and the hand-off views read the kit's own files in ``$PDK_ROOT`` (0.1.4 for
the standard cells). Every sign-off configuration now includes
``signoff/kit_liberty.toml``, whose ``[[corner]]`` entries name the kit's
standard-cell Liberty at the slow, typical and fast corners, and each SRAM's
``[[macro]]`` entry names the kit's three views. The fast SRAM views are the
kit's ``fast_1p32V_m55C`` files, the only fast views the kit gives, which the
flow reads too.

The runs below time release 1.2's layouts, the clean release build of
``74f6422``, with ``signoff run ... --only slack,electrical``, once with the
configurations of ``21feb54`` and once with those of ``951a573``. Both
checks passed on every level in both. The scripts of the second run read
only ``$PDK_ROOT`` Liberty for cells and SRAMs.

Worst slack in ns, by check, mode and corner
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - ``fca_partition``, before
     - setup / hold
     - +0.524 / +0.222
     - +2.467 / +0.091
     - +15.477 / +0.222
     - +19.789 / +0.091
   * - ``fca_partition``, after
     - setup / hold
     - +0.429 / +0.188
     - +2.400 / +0.071
     - +14.963 / +0.188
     - +19.720 / +0.071
   * - ``fca_top``, before
     - setup / hold
     - +0.337 / +0.264
     - +2.952 / +0.090
     - +17.353 / +0.262
     - +20.543 / +0.093
   * - ``fca_top``, after
     - setup / hold
     - +0.304 / +0.222
     - +2.928 / +0.063
     - +17.286 / +0.222
     - +20.500 / +0.069
   * - ``fca_top-taps6``, before
     - setup / hold
     - +0.297 / +0.292
     - +2.716 / +0.061
     - +17.659 / +0.292
     - +20.710 / +0.061
   * - ``fca_top-taps6``, after
     - setup / hold
     - +0.202 / +0.263
     - +2.672 / +0.040
     - +17.568 / +0.263
     - +20.653 / +0.040

The partition's figure of record is its recovery check from ``rst_n`` to
``u_regfile.rate_nominal[18]``, +0.447 ns before and +0.397 ns after; its
register paths give the figures above. Both tops' worst path before was the
state memory's read into ``u_feeder.u_filter.operand[3][3]``, which stays
the 4-tap top's worst. The 6-tap top loses the most, 0.095 ns, and its worst
path becomes the halfband's, from ``u_feeder.u_halfband.pair[2][1]`` to
``partial_low[27]``. Hold at the fast corner falls by
20 to 27 ps at every level and stays positive. Nothing failed, so no
layout was changed for this step.

The kit's release is the one that the layouts were built and repaired on,
so the flow's last slack and sign-off's now differ only by extraction. What
changed the layouts after this step is in ``runs/partition_extraction.rst``.
