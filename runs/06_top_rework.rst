=============================================
Run 06: top level with the reworked stitcher
=============================================

Commit c52952e, ``make place-top`` in a clean worktree, with the engine
views of run 05. Four threads. Placement took 943 s.

1 Result
========

================================ ================== ==================
Figure                           Run 04             Run 06
================================ ================== ==================
Own cells at synthesis           107,429            52,819
of which the stitcher            95,147             40,493
Die                              1,064.8 x 140 um   997.8 x 140 um
East region                      152.1 um, 61.1%    85.0 um, 62.4%
Standard cells placed            108,069            53,707
Setup WNS / TNS, slow            -638.2 ps          -252.2 ps / -55,018 ps
Hold WNS, fast                   -0.3 ps            -0.4 ps
================================ ================== ==================

The scan-enable fix of run 05 removed the 1.4 ns setup readings of the
flops with asynchronous reset. The 487 failing endpoints all lie in the
stitcher's correction lanes and in the PULSE read return that shares their
multiplexers:

.. code-block:: text

   u_stitcher/u_head.operand_digits[5]_reg/D (SDFHx1_ASAP7_75t_L)  881.18 1133.38 -252.19 (VIOLATED)
   u_dsp_control/dsp_read_data[14]_reg/D (SDFHx1_ASAP7_75t_L)  890.33 1133.23 -242.90 (VIOLATED)
   u_stitcher/line[0][89]_reg/D (SDFHx1_ASAP7_75t_L)  873.90 1104.39 -230.49 (VIOLATED)

2 Cause
=======

Each path starts at a lane's step counter or the correction buffer's
quarter register, which selects hundreds of multiplexer bits. Synthesis
buffered each select in four levels of fanout-10 buffers, about 600 ps,
before the recoding, the read-back multiplexer or the correction adder:

.. code-block:: text

    10    8.4   57.8   72.4  549.9 ^ u_stitcher/_50642_/Y (BUFx2_ASAP7_75t_L)
    10   11.8   76.2   60.7  610.6 ^ u_stitcher/_50709_/Y (BUFx2_ASAP7_75t_L)
    10   16.2  105.1   74.5  685.1 ^ u_stitcher/_50789_/Y (BUFx2_ASAP7_75t_L)
    10   14.8   98.1   72.5  757.5 ^ u_stitcher/_51026_/Y (BUFx2_ASAP7_75t_L)

The lanes' schedules are fixed in time, so the selects can be decoded a
cycle early and registered, and the PULSE read return can take a cycle
more. These are RTL changes; no flow setting was changed for them.

3 Not checked here
==================

Hold repair, the clock tree and routing were not run on this netlist.
