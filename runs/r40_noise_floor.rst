r40: smallest NOISE and spread of the quality figures (model)
=============================================================

Model runs of ``model/report.py`` and ``model/quality_spread.py`` at the
content of commit ``e78ad0b`` (the model files were unchanged from the runs to
that commit), on static 16-code slots of the report's four-path profile, 16
codes of mixed QPSK and 16QAM, one process a set. No RTL, bench or layout was
run. The chapter Detection algorithm, sections Signal scale and Quality, takes
its figures from here.

Report's own seeds
------------------

``model/report.py --speeds 0 --noise-floor 82`` with the options below; the
line is the report's "loss over the 44 block rows" of the 0 km/h table.

.. list-table::
   :header-rows: 1

   * - Options
     - Mean loss (dB)
     - Largest row (dB)
     - Pass 2 below the exact segment equalizer (dB)
     - Segments with pass 2 below pass 1
   * - ``--slots 30 --snr 20``
     - 0.63
     - 3.75
     - 1.67 to 2.14
     - 6 of 8
   * - ``--slots 30 --snr 30``
     - 1.88
     - 8.54
     - 6.06 to 6.74
     - 8 of 8
   * - ``--slots 30 --snr 40``
     - 2.98
     - 12.62
     - 7.27 to 9.24
     - 8 of 8
   * - ``--slots 30 --snr 30 --tap-error-db=-inf``
     - 2.45
     - 10.23
     - 5.88 to 6.92
     - 8 of 8
   * - ``--slots 30 --snr 40 --tap-error-db=-inf``
     - 3.75
     - 13.80
     - 7.30 to 9.34
     - 8 of 8
   * - ``--slots 8 --snr 200 --tap-error-db=-inf``
     - 3.82
     - 12.86
     - 7.39 to 11.40
     - 8 of 8

The 20 dB table is identical to that of the same command without
``--noise-floor``, since ``NOISE`` from the SNR is 82 there. Unrounded, the
exact-tap means are 2.454 and 3.753 dB.

Sets of slots
-------------

``model/quality_spread.py`` with the options given; min / median / max over
the sets of the mean loss over the 44 block rows and of the loss in the worst
row, and the slots in which the block's arithmetic (``run_slot``) saturated a
value. Tap energy 0.5 and a -30 dB tap set unless named.

.. list-table::
   :header-rows: 1

   * - Options
     - Mean loss (dB)
     - Worst row (dB)
     - Saturating slots
   * - ``--snr 20 --noise-floor 82 --sets 20 --slots 30 --seed-step 1000``
     - 0.52 / 0.66 / 0.86
     - 2.45 / 3.30 / 5.68
     - 0 of 600
   * - ``--snr 30 --noise-floor 82 --sets 20 --slots 30 --seed-step 1000``
     - 1.60 / 1.95 / 2.39
     - 5.58 / 7.31 / 11.45
     - 0 of 600
   * - ``--snr 40 --noise-floor 82 --sets 20 --slots 30 --seed-step 1000``
     - 2.04 / 2.31 / 3.04
     - 6.45 / 8.39 / 13.07
     - 0 of 600
   * - the 30 dB line with ``--tap-error-db=-inf``
     - 2.19 / 2.43 / 2.92
     - 6.15 / 8.30 / 11.22
     - 0 of 600
   * - the 40 dB line with ``--tap-error-db=-inf``
     - 2.80 / 3.16 / 3.80
     - 7.26 / 10.24 / 13.88
     - 0 of 600
   * - ``--snr 200 --noise-floor 82 --sets 20 --slots 8 --seed-step 1000 --tap-error-db=-inf``
     - 2.01 / 3.23 / 4.55
     - 7.37 / 11.18 / 13.20
     - 0 of 160
   * - ``--snr 30 --sets 20 --slots 30 --seed-step 1000`` (``NOISE`` 8)
     - 3.80 / 5.35 / 10.47
     - 10.26 / 13.24 / 19.71
     - 16 of 600
   * - ``--snr 40 --sets 20 --slots 30 --seed-step 1000`` (``NOISE`` 1)
     - 4.43 / 6.66 / 16.32
     - 13.51 / 16.39 / 23.48
     - 16 of 600
   * - ``--snr 30 --tap-energy 0.25 --noise-floor 41 --sets 20 --slots 30 --seed-step 5000``
     - 2.05 / 2.45 / 2.73
     - 5.94 / 7.39 / 8.84
     - 0 of 600
   * - the same at ``--snr 40``
     - 2.59 / 2.89 / 3.91
     - 6.44 / 8.83 / 13.11
     - 0 of 600
   * - the same at ``--snr 200``
     - 2.72 / 3.18 / 3.74
     - 7.49 / 9.48 / 12.08
     - 0 of 600
   * - ``--snr 200 --tap-energy 0.5 --noise-floor 82 --sets 20 --slots 30 --seed-step 5000``
     - 2.22 / 2.61 / 3.01
     - 7.07 / 9.30 / 11.88
     - 0 of 600
   * - ``--snr 30 --tap-energy 1 --noise-floor 164 --sets 20 --slots 30 --seed-step 5000``
     - 1.36 / 1.68 / 2.10
     - 5.46 / 6.95 / 8.59
     - 1 of 600
   * - the same at ``--snr 40``
     - 1.78 / 2.10 / 2.76
     - 6.27 / 8.42 / 12.04
     - 0 of 600
   * - the same at ``--snr 200``
     - 1.85 / 2.31 / 2.74
     - 6.93 / 9.14 / 11.72
     - 1 of 600
   * - ``--tap-energy 0.25 --noise-floor 20 --sets 4 --slots 30 --seed-step 5000``, ``--snr`` 30 / 40 / 200
     - 3.87-4.64 / 4.33-5.93 / 5.33-6.69
     - 9.02-12.01 / 9.06-17.72 / 12.87-17.51
     - 0 / 2 / 2 of 120
   * - ``--tap-energy 0.5 --noise-floor 41``, the same
     - 2.96-3.76 / 3.71-5.17 / 4.61-5.31
     - 8.34-11.28 / 9.40-17.26 / 12.70-16.44
     - 0 / 1 / 2 of 120
   * - ``--tap-energy 1 --noise-floor 82``, the same
     - 2.65-2.90 / 3.30-4.70 / 3.81-4.80
     - 7.96-11.01 / 9.36-17.12 / 12.64-16.20
     - 0 / 1 / 1 of 120

Saturating slots
----------------

With ``NOISE`` from the noise variance, every saturating slot saturated values
in ``substitute`` only: 1 to 77 values at 30 dB and 1 to 124 at 40 dB, with
pass 2 of those slots between -5.76 and 4.73 dB at 30 dB and between -8.08 and
4.32 dB at 40 dB (pass 1 between -8.16 and 14.70 dB). At the smallest
``NOISE`` the two saturating slots were at tap energy 1::

    30 dB, set 9 slot 0:   pass 1 17.19 dB, pass 2 15.78 dB, saturated values by step: correlation_blocks 18, matched_filter 1
    noiseless, set 15 slot 28: pass 1 20.53 dB, pass 2 17.86 dB, saturated values by step: matched_filter 2

At half the smallest ``NOISE`` every saturating slot saturated values in
``substitute`` (1 to 34 values), with pass 2 between -3.82 and 5.72 dB.

Reading
-------

``NOISE`` at 164 times the tap energy (41, 82 and 164) left the factor and the
substitution unsaturated in every slot run, 7,360 in all, and half of it did
not. That value is ``NOISE`` at 20 dB chip SNR with 16 codes, which the
specification gives as the smallest. Values between the two were not run, so
the smallest is known only to lie between half of it and it. The two
saturations at tap energy 1 are in the correlation blocks and the matched
filter, which a larger ``NOISE`` does not relieve; both slots came out normal.

Under the rule the spread over sets is much narrower than with ``NOISE`` from
the noise variance (mean loss at 40 dB 2.0 to 3.0 dB against 4.4 to 16.3 dB),
but one slot still sets a set's worst row, so the figures of the specification
are examples of the report's seeds, not limits. The exact equalizer takes the
same ``NOISE``, so with the floor it is a loaded equalizer too, and the loss is
measured against it, not against the MMSE equalizer of the true noise
variance; no run here compares the two.
