Reference model: quality and cycle estimate
===========================================

The reference model (``make model``, ``model/schedule.py``) was run at commit
``b9873e0`` with 12 slots a setting, 16 codes with QPSK and 16QAM mixed, and a
chip SNR of 20 dB at 2 GHz. Its bit error rates::

    0 km/h     16QAM pass1: 193 of 18304 bits, BER 0.0105   pass2: 219 of 18304 bits, BER 0.0120
    120 km/h   QPSK  pass1: 102 of 9680 bits,  BER 0.0105   pass2: 86 of 9680 bits,   BER 0.0089
    120 km/h   16QAM pass1: 1010 of 14432 bits, BER 0.0700  pass2: 829 of 14432 bits, BER 0.0574
    350 km/h   QPSK  pass1: 1219 of 8536 bits, BER 0.1428   pass2: 1058 of 8536 bits, BER 0.1239
    350 km/h   16QAM pass1: 4042 of 16720 bits, BER 0.2417  pass2: 3455 of 16720 bits, BER 0.2066

Against an exact floating-point MMSE equalizer of the whole field, pass 1
loses 1.7 to 2.2 dB on block rows 0 and 1 (the second block row uses the
converged row, design review finding 2) and 0 to 1 dB on later rows. At
350 km/h the fixed-point result stays within 1 dB of exact MMSE, but the
midamble taps themselves limit pass 1, so the pilots are 14 to 24% wrong and
tracking gains only 2 to 4 dB. With the transmitted symbols as pilots, pass 2
would reach a QPSK bit error rate of 0.0025 at 350 km/h, so the limit is the
decision-directed scheme, not the arithmetic.

Two choices were made from these figures. Pass 1 takes two factor steps, not
three, because the third step gained nothing (13.75 against 13.47 dB, static)
and costs about 1,580 cycles. Each pass-2 segment steps from its own exact first
block, because the warm start from the segment before lost 1.5 to 4 dB static
and over 10 dB at 120 and 350 km/h.

The final revision's soft pilots (``quality_final.txt``, 24 slots) lower the
bit error rate only slightly, for example QPSK at 350 km/h from 0.1253 to
0.1247, a gain of 0.2 dB of output SINR at 120 km/h and 0.4 dB at 350 km/h.

The model's cycle estimate was 58,504 cycles a slot at five lanes with a
pivot latency of 24 cycles. The RTL takes 77,473 (bench ``workload``), because
each factor column waits about 17 cycles for its pivot and the build side of a
pass-2 segment takes about 7,000 cycles against the estimate's 4,800.
