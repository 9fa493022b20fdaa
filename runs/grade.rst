========================================
grade: the limits of the long-life grade
========================================

``flow/grade.py`` makes the graded libraries in ``build/grade/lib`` from the
platform's stock ASAP7 NLDM Liberty: the five families of each flavour (LVT,
RVT, SLVT) at SS, TT and FF, and the two SRAM macros, 47 libraries. The grade
changes maximum transition limits and nothing else. Data pins and library
defaults get 75 ps, and clock pins and gated clock outputs 45 ps. Where a
clock pin or an ``ICG`` output has no limit of its own, the grade adds one.
The OCV and aging derates are not in the libraries but in the constraints.

The check below is ``python3 flow/grade.py --check --jobs 4`` at commit
0bf9a1a, on 2026-12-23. It read the graded libraries that route-3 was built
with, surveyed them against stock and wrote ``build/grade/grade_report.txt``,
which lists every changed limit beside its stock value. A fresh grade by the
same script (``--out`` to another folder) gave the 47 libraries byte for byte.
Since commit 0bf9a1a the report also audits the text line by line, so a change
outside the limits would show as an other line.

Report
======

Lines of the report, from its head, its summary by library and its list of
changed limits::

   Libraries: 47, limits changed: 6421, all tighter: yes, other lines changed: 0

   library                                        unit  pins  changed  tighter  kept  lines_changed  lines_added  other_lines  stock->graded
   ---------------------------------------------  ----  ----  -------  -------  ----  -------------  -----------  -----------  --------------------------
   asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz   1ps   216   159      159      0     159            0            0            320->75, 4000->75
   asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib         1ps   137   105      105      0     95             10           0            320->45, 320->75
   fakeram7_2048x39.lib                           1ns   6     2        2        0     1              1            0            0.227->0.045, 0.227->0.075

   library                                        cell                        pin                     kind                        stock  graded  unit  tighter
   ---------------------------------------------  --------------------------  ----------------------  --------------------------  -----  ------  ----  -------
   asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz   (library)                   default_max_transition  default                     4000   75      ps    yes
   asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib         DFFHQNx1_ASAP7_75t_R        CLK                     clock pin                   320    45      ps    yes
   asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib         ICGx1_ASAP7_75t_R           GCLK                    gated clock output (added)  320    45      ps    yes
   asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib         ICGx1_ASAP7_75t_R           ENA                     data pin                    320    75      ps    yes
   fakeram7_2048x39.lib                           fakeram7_2048x39            clk                     clock pin (added)           0.227  0.045   ns    yes

By kind, the 6,421 changed limits are these. Every one is tighter than stock,
and no stock limit was already at or below the grade.

.. list-table::
   :header-rows: 1

   * - Kind
     - Limits
     - Stock
     - Graded
   * - library default
     - 47
     - 320 ps (37), 4,000 ps (8), 0.227 ns (the 2 macros)
     - 75 ps
   * - data pin
     - 5,985
     - 320 ps
     - 75 ps
   * - clock pin
     - 297
     - 320 ps
     - 45 ps
   * - clock pin without a limit of its own (macro ``clk``), added
     - 2
     - 0.227 ns, the library default
     - 0.045 ns
   * - gated clock output (``ICG`` ``GCLK``), added
     - 90
     - 320 ps, inherited
     - 45 ps

Bad input
=========

A copy of the graded libraries in which ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``
has its first 45 ps clock-pin limit raised to 60 ps and one capacitance changed
fails the check with exit 1::

   grade: FAIL asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: DFFASRHQNx1_ASAP7_75t_R/CLK limit 60 ps is above 45 ps
   grade: FAIL asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib: lines differing from stock beside the limits: 1, first at graded line 1766: capacitance : 0.400000;

``make test_grade`` runs this test; it is one of the own checks of ``make signoff`` and runs in CI.

To refresh the report, run ``make grade`` (which rewrites the libraries, with
the same bytes) or ``python3 flow/grade.py --check``.
