Runs
====

Every layout run that decided something is listed here, newest last, with a
short record beside this file. Slacks are at the slow corner
(``ss_100C_1v60``) in mode ``func`` unless a record says otherwise. Until
clock tree synthesis the clocks are ideal, and until routing the parasitics
are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Placed utilization
   * - `place-01 <place-01.rst>`_
     - b43ab87
     - placement
     - +0.528
     - 0
     - +0.395
     - not run
     - not run
     - 54,515 (``EQ_TAPS`` 8)
     - 49.0%
   * - `place-02 <place-02.rst>`_
     - 25ca6f1
     - placement
     - +0.455
     - 0
     - +0.467
     - not run
     - not run
     - 46,024 (``EQ_TAPS`` 6)
     - 47.8%
   * - `route-01 <route-01.rst>`_
     - fd20c70
     - detailed route
     - +0.634
     - 0
     - +0.091 (fast)
     - 0
     - 4
     - 46,024
     - 47.8%
   * - `route-02 <route-02.rst>`_
     - bd00e26
     - detailed route
     - +0.501
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 46,024
     - 46.5%
   * - `route-03 <route-03.rst>`_
     - 8f27569
     - detailed route
     - +0.669
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 46,024
     - 46.9%
   * - `route-04 <route-04.rst>`_
     - 8f27569 + fixes
     - GDS
     - +0.636
     - 0
     - +0.168 (fast)
     - 0
     - 0
     - 45,708
     - 46.5%
   * - `route-05 <route-04.rst>`_
     - a87a011
     - GDS
     - +0.498
     - 0
     - +0.173 (fast)
     - 0
     - 0
     - 45,708
     - 46.5%

   * - `route-06 <route-06.rst>`_
     - 801c109 (flow ceed866)
     - GDS
     - +0.598
     - 0
     - +0.173 (fast)
     - 0
     - 0
     - 45,770
     - 47%
   * - `route-07 <route-06.rst>`_
     - d5215d1
     - GDS
     - +0.548
     - 0
     - +0.166 (fast)
     - 0
     - 0
     - 45,770
     - 47%
   * - `route-08 <route-08.rst>`_
     - 1b023ed
     - GDS
     - +0.801
     - 0
     - +0.167 (fast)
     - 0
     - 0
     - 45,770
     - 47.3%
   * - `route-09 <route-08.rst>`_
     - c85f98c
     - GDS
     - +0.801
     - 0
     - +0.167 (fast)
     - 0
     - 0
     - 45,770
     - 47.3%
   * - `route-10 <route-10.rst>`_
     - 2d18287
     - GDS
     - +0.469
     - 0
     - +0.164 (fast)
     - 0
     - 4
     - 45,770
     - 47%
   * - `route-11 <route-10.rst>`_
     - 40680dc
     - GDS
     - +0.139
     - 0
     - +0.163 (fast)
     - 0
     - 4
     - 45,770
     - 47.5%
   * - `route-12 <route-10.rst>`_
     - d014c4c
     - GDS
     - +0.284
     - 0
     - +0.168 (fast)
     - 0
     - 4
     - 45,770
     - 47.5%
   * - `route-13 <route-13.rst>`_
     - f3d3a3c
     - GDS
     - +0.664
     - 0
     - +0.157 (fast)
     - 0
     - 0
     - 45,770
     - 47.1%
   * - `place-03 <route-13.rst>`_
     - f3d3a3c + logic moved east
     - clock tree
     - +0.371 (placement)
     - 0
     - +0.634 (placement)
     - not run
     - not run
     - 45,770
     - 46.4%
   * - `route-14 <route-14.rst>`_
     - e4c0dab
     - GDS
     - +0.520
     - 0
     - +0.113 (fast)
     - 0
     - 0
     - 46,430
     - 47.7%
   * - `route-15 <route-15.rst>`_
     - 54d8b7b
     - GDS
     - +0.816
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 46,430
     - 47.2% (after the tree)
   * - `route-16 <route-16.rst>`_
     - fa7f93d
     - GDS
     - +0.211
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 46,430
     - not noted
   * - `route-17 <route-17.rst>`_
     - dc94d5a
     - GDS
     - +0.310
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 46,430
     - 47%
   * - `route-18 <route-18.rst>`_
     - 98f8880
     - GDS
     - +0.316
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 46,430
     - 47%
   * - `route-19 <route-19.rst>`_
     - d356b68
     - GDS
     - +0.307
     - 0
     - +0.102 (fast)
     - 0
     - 0
     - 46,430
     - 47%
   * - `route-20 <route-20.rst>`_
     - 43b6ad8
     - GDS
     - +0.302
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 46,430
     - 47%
   * - `patch-01 <patch-01.rst>`_
     - 40c6d42
     - GDS, patched into route-20
     - +0.262
     - 0
     - +0.101 (fast)
     - not noted
     - 0
     - 46,593
     - 47%
   * - `metal-01 <metal-01.rst>`_
     - 101a88e
     - GDS, metal-only change of patch-01
     - +0.262
     - 0
     - +0.101 (fast)
     - not noted
     - 0
     - 46,711
     - 47%
   * - `route-21 <route-21.rst>`_
     - abc074b
     - GDS, new layout of the third change
     - +0.875 (sign-off)
     - 0
     - +0.094 (fast, sign-off)
     - 0
     - 0
     - 46,655
     - 47%
   * - `route-22 <route-22.rst>`_
     - fa3a781
     - GDS, new layout of the fourth change
     - +0.572 (sign-off)
     - 0
     - +0.085 (fast, sign-off)
     - 0
     - 0
     - 47,403
     - 47%
   * - `route-23 <route-23.rst>`_
     - 0943695
     - GDS, new layout of the fifth change
     - +0.639 (sign-off)
     - 0
     - +0.079 (fast, sign-off)
     - 0
     - 0
     - 47,361
     - 47%
   * - `route-24 <route-24.rst>`_
     - 104e3d7
     - GDS, new layout of the sixth change
     - +0.500 (sign-off)
     - 0
     - +0.099 (fast, sign-off)
     - 0
     - 0
     - 48,826
     - 48%

place-03 moved the channel logic toward the clock entry and stopped at the
clock tree; it is recorded with route-13. The model runs that fixed the
loop, equalizer and detector formulas before any layout are recorded in `model-01 <model-01.rst>`_, and the whole
sign-off runs in `signoff-01 <signoff-01.rst>`_,
`signoff-02 <signoff-02.rst>`_, `signoff-03 <signoff-03.rst>`_,
`signoff-04 <signoff-04.rst>`_, `signoff-05 <signoff-05.rst>`_,
`signoff-06 <signoff-06.rst>`_, `signoff-07 <signoff-07.rst>`_,
`signoff-08 <signoff-08.rst>`_ and `signoff-09 <signoff-09.rst>`_. The release runs of release 1.0 are in
`release-1.0 <release-1.0.rst>`_, those of release 1.1 in
`release-1.1 <release-1.1.rst>`_, those of release 1.2 in
`release-1.2 <release-1.2.rst>`_, those of release 1.3 in
`release-1.3 <release-1.3.rst>`_, and those of release 1.4 in
`release-1.4 <release-1.4.rst>`_. The bench runs of the short-frame cases on the
release 1.2 RTL are in `bench-short-frames <bench-short-frames.rst>`_. The
rebuild of release 1.3 as an engineering change is in
`eco-01-rebuild <eco-01-rebuild.rst>`_, the open faults counted against the
spare cells in `eco-candidates <eco-candidates.rst>`_, the valid-pause run in
`directed-valid-pause <directed-valid-pause.rst>`_, and the sign-off runs of
the three configurations in `signoff-10 <signoff-10.rst>`_. The whole
sign-off runs of the third change are in `signoff-11 <signoff-11.rst>`_,
and the release runs of release 1.5 in `release-1.5 <release-1.5.rst>`_.
The model runs that decided the fourth change's loop rule and give its
acquisition figures are in `model-02 <model-02.rst>`_, the sign-off runs of
the fourth change in `signoff-12 <signoff-12.rst>`_, and the release runs of
release 1.6 in `release-1.6 <release-1.6.rst>`_. The model runs that decided
the fifth change's half-sample run and give its acquisition figures are in
`model-03 <model-03.rst>`_, the sign-off runs of the fifth change in
`signoff-13 <signoff-13.rst>`_, and the release runs of release 1.7 in
`release-1.7 <release-1.7.rst>`_. The model runs that decided the sixth
change's spacing slip and frame watchdog and give its acquisition figures
are in `model-04 <model-04.rst>`_, the sign-off runs of the sixth change in
`signoff-14 <signoff-14.rst>`_, and the release runs of release 1.8 in
`release-1.8 <release-1.8.rst>`_.
