03: tile grid against IR drop
=============================

The first tile grid copied the kit's usual pitches: M5 pairs of 0.12 um every 5.4 um,
M6 straps of 0.288 um every 10.8 um per net and M7 pins every 10.8 um per net. Fed
along its M7 pins at the typical corner with the vectorless estimate of 53 mW, it
dropped far over the 0.4% share::

    Worstcase IR drop: 3.27e-02 V
    Percentage drop  : 4.67 %

The drop was high everywhere (12 mV on average) and did not follow the M5 pitch, so
the rails were not the cause. Summing the path by hand at 76 mA gave about 9 mV in the
M5 to M6 vias, 5 mV along M5, 3.5 mV along M6, 3 mV in the M6 to M7 vias and 3 mV in
the rails and their via stacks: the straps were too few for the tile's current density
of about 16 uA/um2, seven times that of the measured ASAP7 case in the design review.

We therefore tried the grid in the directions that the sum pointed to, on the same
placement:

==================================================  ==========  =========
grid (M5 pitch/width, M6 pitch/width, M7 pitch)     worst mV    drop
==================================================  ==========  =========
5.4/0.12, 10.8/0.288, 10.8                          32.7        4.67%
5.4/0.12, 2.7/0.288, 2.7                            14.5        2.07%
2.7/0.12, 5.4/0.288, 5.4                            10.6        1.52%
2.7/0.12, 2.7/0.288, 2.7                            7.2         1.03%
2.7/0.12, 5.4/0.576, 2.7                            8.0         1.14%
2.7/0.216, 5.4/0.576, 2.7                           6.0         0.85%
==================================================  ==========  =========

M5 is the layer that matters, as the sum said. The last grid stands: M5 pairs of
0.216 um every 2.7 um, M6 of 0.576 um every 5.4 um per net and M7 pins every 2.7 um.
It costs a fifth of the M5 and M6 tracks and leaves M7, which the tile does not route
on, to the supply. On the current RTL it drops 0.88% (VDD) and 0.84% (VSS) at 51.6 mW.

This is still twice the 0.4% share. The power is a vectorless estimate with every
data input toggling 0.375 times a cycle, which is likely high for the arithmetic. The
worst spots are single rows under the multipliers. The check must be run again on the
workload's activity before the grid is made denser, which would cost M5 and M6 tracks.
