Grade 03: an input register in the result buffer
================================================

The worst routed path of the 1.2 RTL at 11.111 ns (record Grade 02) ran
from the second CORDIC's last ``history`` register through the latitude sum
(22 gated constants) and the off-Earth select into all seven entries of the
result buffer (``u_result.g_entry[6].data[63]``, -0.034 ns at ss, five
endpoints failing). The entries' 96-bit data fans the record out to seven
loads a bit.

The grade puts one register, ``record``, with ``input_valid``, ahead of the
entries (``grade90/rtl/60_result_buffer.patch``), and the entry is written on
the next edge. The dispatcher's limit of eight results in flight covers the
register as well, so an entry is always free for it and the buffer's
assertion still holds. This costs one cycle: the latency is 101 cycles in
the locked testbench (burst bound 105 + 20 per event ahead), 20 cycles per
event, and the grade's latency table sums to 102.

==============================  ==================  ==================
                                1.2 RTL             with the register
==============================  ==================  ==================
worst path into the result      -0.034 (entries)    +0.125 (``record``)
buffer, routed, ns
result buffer cells, area um2   3,919, 41,794       3,996, 43,153
==============================  ==================  ==================

Both columns are of the same placement flow, before the CORDIC change of
Grade 04, which then took most of the latitude sum out of this cycle (the
result buffer routes with +0.650 ns in Grade 06). The register adds about
2,000 um2 of flops, which the latitude sum's shorter logic more than paid
back once the CORDIC change was in.
