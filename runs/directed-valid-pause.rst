directed-valid-pause: a pause of adcN_valid is lost tape
========================================================

The ADC delivers a sample at every ``clk_adc`` edge. Up to release 1.3,
``sample_fifo`` set its gap flag only for a sample that it dropped, so a
pause of ``adcN_valid`` lost tape without a flag. The timing loop then
counted one grid interval short, and the frame that held the pause could
go out valid with a wrong position (design review R39).

The directed run ``adc_valid_pause`` (``tests/directed/directed_tb.sv``,
case ``tests/cases/valid_pause``, step 2.0) pauses each reader's valid for
1 to 6 ADC cycles inside bursts, between bursts and around frame starts,
and compares every record with the model's and every valid frame with the
tape's true position and velocity (tolerance 64 and 32).

Release 1.3 fails
-----------------

``make directed-fault`` runs it on the first change's RTL and cases, and
must fail with a position mismatch::

  FIGURE reader0_gap_seen_after_pauses 0
  MISMATCH ... reader 0 frame 5 valid with position 31985 and velocity 8192, the tape gives 32085 and 8192 (-100, 0)
  MISMATCH ... reader 0 frame 11 valid with position 32015 and velocity 8192, the tape gives 32085 and 8192 (-70, 0)
  MISMATCH ... reader 0 frame 20 valid with position 32186 and velocity 8192, the tape gives 32085 and 8192 (101, 0)
  MISMATCH ... reader 1 frame 4 valid with position 33628 and velocity 8192, the tape gives 33724 and 8192 (-96, 0)
  MISMATCH ... reader 1 frame 10 valid with position 33626 and velocity 8192, the tape gives 33724 and 8192 (-98, 0)
  DIRECTED FAIL adc_valid_pause (5 errors)

The RTL gives the model's records exactly (32 of 32 per reader), so the
model had the same fault.

The change
----------

``eco/02_valid_pause`` sets ``write_gap`` at every edge without an
accepted sample, ``adcN_valid`` low included, and the case generator flags
the sample after a pause the same way. The model's unit test
``test_valid_pause_invalidates_its_frame`` requires a gap and an invalid
record for every frame that holds a pause, and fails on release 1.3's
model. On the change's RTL and cases (``make directed LAYOUT=02_valid_pause``)::

  FIGURE reader0_gap_seen_after_pauses 1
  FIGURE reader0_records_as_model 32
  FIGURE reader0_valid_frames 22
  FIGURE reader0_valid_frames_off_tape 0
  FIGURE reader0_worst_position_error 3
  FIGURE reader1_valid_frames 25
  FIGURE reader1_worst_position_error 4
  DIRECTED PASS adc_valid_pause

=====================================  ===========  ==========
reader 0 / reader 1                    release 1.3  change
=====================================  ===========  ==========
valid frames                           28 / 29      22 / 25
valid frames off the tape by over 64   3 / 2        0 / 0
worst position error                   101 / 98     3 / 4
gap seen in ``CH_STATUS``              no / no      yes / yes
=====================================  ===========  ==========

The other directed runs and every bench run pass on the change. Of the
cases that the change's generator writes again, only ``spacing_wait``
(whose samples stop for good) and ``valid_pause`` differ from release
1.3's. Every other case either keeps ``adcN_valid`` high or pauses it only
where a sample is dropped anyway.
