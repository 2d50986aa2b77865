Top level through placement
===========================

The top was synthesized with the four lanes as hardened blocks (the lane's abstract and
slow timing view from its placed database), floorplanned as the specification's
Floorplan section says, and placed with timing repair at the slow corner with 5%
on-chip variation and the specification's uncertainties, with ideal clocks.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
synthesized cells (own logic)               13,343, of them 2,105 registers
placed cells                                16,917 (10,240 logic, 5,238 buffers
                                            and inverters, 1,439 ties)
core                                        3277.9 x 2188.6 um, 1.498:1
utilization, cells and macros over core     71.0%
worst setup slack / TNS                     +0.13 ns / 0
placement density overflow                  0.096
==========================================  ==============================

Worst slack by clock at placement: clk_dsp +0.13 ns (lane 3's ``scan_out`` to its south
pin), clk_sym +1.15 ns (a scan input into ``u_input``), clk_upd +1.19 ns, clk_ring
+17.2 ns. The worst functional paths are the domain reset into ``u_broadcast``
(recovery, +0.72 ns), ``u_loop1.theta`` (+2.79 ns) and the engine's estimate update
(+1.65 ns). The broadcast to the lanes has +2.91 ns.

Three runs decided the floorplan:

==========================================  ===============  ==============  ==============
Run                                         Worst slack      Capacitance     Route estimate
                                                             violations      overflow
==========================================  ===============  ==============  ==============
scan ports 20 to 23 on the old 24-port map  -15.15 ns        \-              \-
                                            (synthesis)
30 scan ports, no guides over captures      +0.22 ns         18              273 tracks
with a 60 um guide strip over each capture  +0.13 ns         0               53 tracks
==========================================  ===============  ==============  ==============

In the second run the placer packed logic against the read-data pins of ``u_in_cap0``
and ``u_in_cap3``, and 18 nets there broke the capacitance limit. A guide strip above
each capture macro spreads the read registers, which cleared them and cut the global
route estimate's overflow to 53 tracks, all on Metal2 with free tracks beside them.

Not run at this stage: clock trees, hold, global routing, the shift mode.
