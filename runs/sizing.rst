=======================
Sizing of NUM_SLICES
=======================

The slice count was set from the first synthesis of the complete RTL at
commit ``cc287dc``, run once for each accepted value with the parameter
given to synthesis (slow corner, technology LEF, registers kept by name).
Logic cells are all cells less synthesis buffers and SRAM macros. The
planned size in the requirements is about 105,000 cells.

The following table gives the counts of each value tried.

==========  ===========  =======  ======  ===========  =========  ===============
NUM_SLICES  All cells    Buffers  SRAMs   Logic cells  Registers  Area (um2)
==========  ===========  =======  ======  ===========  =========  ===============
2           38,699       2,332    14      36,353       9,668      2,094,981
3           53,988       3,797    17      50,174       11,861     2,766,791
4           64,613       4,200    20      60,393       14,054     3,398,759
5           76,329       5,697    23      70,609       16,247     4,047,775
==========  ===========  =======  ======  ===========  =========  ===============

Five slices come nearest the planned size, so ``NUM_SLICES`` is 5 in the
top level. The block then holds 23 SRAMs (fifteen 512x64 and eight two-port
256x16) where the requirements' summary counts 20 for the planned four
slices. Scan flops, the clock trees and timing repair are added in the
layout and are not in these counts. The design was neither padded nor cut
to reach the figure: even at five slices it stays about 33% under the
estimate.
