Run 2: first placement
======================

The netlist of run 1 with the flow scripts of commit 8199779 (``make place`` at 8 threads,
3 min 6 s). The floorplan sized the core at 43,449 um2 for 62% after growth, and the placed
design fills 59.5% of it. Scan stitching built 16 chains of 1,707 and 1,708 flops, one of
them joined from ``cfg_clk`` to ``clk`` through a lockup latch.

Timing was read after global placement and legalization, before any timing repair, with
placement parasitics and ideal clocks. The worst setup slack is -163 ps and the total -91.8 ns.
The failing endpoints group as follows:

======================================  ===========  ============================================
endpoints                               worst (ps)   cause
======================================  ===========  ============================================
lane A7 and A8 registers                -163         wide selects with fan-out of 16 to 25 ahead
                                                     of the clamp and line sums
miss replay-buffer write data           -147         park-queue read select fanned out to 128 bits
lane A10 weight registers               -139         the FX x FY product built as a ripple of
                                                     full adders
miss slot offer and read-out picks      -137         64- and 128-way first-free picks built as
                                                     linear chains
======================================  ===========  ============================================

These are RTL structure, not wire, so they were fixed in the RTL before the next layout.
