.. ------------------------------------------------------------------------------
.. pixel_group.rst        Slice synthesis at 48 and 64 pixels a pass
.. ------------------------------------------------------------------------------

==================================
Pixel Group Run Record
==================================

1. Runs
=======

The slice was synthesized once at P = 48 to compare it with the frozen design
at P = 64. The RTL of commit a7721d2 was copied to ``build/p48/rtl``, and
``PIXELS`` in the copy's ``tcal_pkg.sv`` was set to 48. No other line
differs, because every size that follows P is derived from that constant:
the window holds P offsets in P / 16 select groups, the sweep ends at pixel
P - 1, and the bank addresses are taken from the pixel's bits. The copy was
synthesized by the Makefile's own recipe, with the libraries, constraints,
cell restrictions and script of ``make synth-slice``.

.. code-block:: text

   mkdir -p build/p48/rtl
   cp rtl/*.sv build/p48/rtl/
   sed -i 's/PIXELS      = 64;/PIXELS      = 48;/' build/p48/rtl/tcal_pkg.sv
   rtl=build/p48/rtl
   make synth-slice BUILD=build/p48 SYNTH_THREADS=4 SLICE_RTL="$rtl/tcal_pkg.sv \
     $rtl/tcal_clock_gate.sv $rtl/tcal_sram_256x64.sv $rtl/tcal_sram_64x256.sv \
     $rtl/slice_bank.sv $rtl/slice_cdu.sv $rtl/slice_ctrl.sv $rtl/slice_hit_in.sv \
     $rtl/slice_reciprocal.sv $rtl/slice_steer.sv $rtl/slice_stream_out.sv \
     $rtl/slice_sweep.sv $rtl/slice_window.sv $rtl/tcal_slice.sv"

The run took 6 s. Synthesis writes the same netlist at any thread count, so
4 threads instead of the Makefile's 8 change no figure. The P = 64 figures
are those of the present slice synthesis, ``make synth-slice`` on the frozen
RTL of commit a7721d2 (``build/synth/tcal_slice/counts.txt``), from which the
Second Sign-off run record starts.

2. Memories
===========

Both sizes keep the kit's seven SRAMs per slice. A fine bank is chosen by
p[1:0] and addressed by {p[5:2], b[5:2]}, a code-density bank by p[0] and
{p[5:1], fine[4:2]}, and the width table by p. A bank therefore holds 4P words
and the table P rows. At P = 48 that is 192 of the 256 words of each
fakeram_256x64 and 48 of the 64 rows of the fakeram7_64x256. The addresses
stay 8 bits wide for the banks and 6 for the table, because p still needs six
bits. At P = 80 or 96 a bank would need 320 or 384 words, which no single
macro of the kit holds.

3. Result
=========

The figures of both runs are listed below. Cells and cell area count the
standard cells alone. The SRAMs add 5,645.2 um2 at both sizes.

=========================  ===================  ===================
Figure                     P = 48               P = 64
=========================  ===================  ===================
cells                      27,862               28,650
cell area                  4,270.1 um2          4,420.1 um2
area with SRAMs            9,915.4 um2          10,065.3 um2
SRAMs                      7                    7
flops                      7,362                7,632
clock gates                131                  147
setup by estimate          met, 5 ps to spare   met, 4 ps to spare
RTL                        a7721d2, copy with   a7721d2
                           ``PIXELS`` = 48
command                    section 1            ``make synth-slice``
=========================  ===================  ===================

The window accounts for the whole saving. It has 3,227 cells at P = 48
against 4,042 at P = 64, and 270 fewer flops: the offsets of 16 pixels
(240 bits) and one select candidate of 15 bits in each lane. The other units
together gained 27 cells. At P = 48 the slice is 788 cells (2.8%) smaller,
and its area with the SRAMs is 1.5% smaller.

4. Not checked
==============

Synthesis warned at P = 48 only of two reads past the end of an array. One is
the offset read for a configuration write to a pixel from 48 to 63, whose
value no offset register takes. The other is the second offset select with
three groups, which only a lane without a valid hit in the group can address.
Neither value reaches an offset or a count, but simulation gives X there and
the netlist any value.

The P = 48 netlist was neither simulated nor checked for equivalence, and it
was not laid out. The top was not synthesized at P = 48, although its pass
arithmetic also follows ``PIXELS``.
