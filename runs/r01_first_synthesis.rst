Run 1: first synthesis at full size
===================================

Commit 3cc6207, ``make synth`` at 8 threads, 23 s. This was the first synthesis of the whole
design with both lanes, so it sets the size.

The netlist has 91,048 cells, 27,321 of them registers, and 22,546 um2 of area with the
macros. Synthesis kept the unit hierarchy in a second run to count cells by unit:

===========  ======  =========  ===========
unit         cells   registers  clock gates
===========  ======  =========  ===========
lane 0       30,490  8,621      31
lane 1       30,384  8,621      31
miss         24,808  8,170      179
cache        3,528   1,456      24
regs         658     253        4
reset        59      30         0
===========  ======  =========  ===========

The count is 11% over the planned 82,000, and two lanes is the nearest lane count to it (one
lane would be about 55,000). The miss unit is larger than planned because of the 128-slot
table, the two 16-entry park queues and the 16-entry miss table with its matches. Nothing
was padded or cut.

The synthesis estimate misses 690 ps by 41 ps. Its latest path in the run without kept
hierarchy was the A13 allocation decision, from the lane's A12 register through the line
matches to the park-queue entries (about 40 logic levels), and a first kept-hierarchy run
showed the slot table's 128-way write decode. Both went to the RTL owners to restructure.
