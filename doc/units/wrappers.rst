5.9 Wrappers
-------------

Every SRAM macro, clock gate, clock multiplexer and synchronizer of the design
is instantiated through one of the wrapper modules below. The wrappers hold
the kit cell or macro by its kit name, so that the flow and the sign-off
configuration find them by master name, and every other module stays free of
kit names.

5.9.1 SRAM Wrappers
~~~~~~~~~~~~~~~~~~~~

The three SRAM wrappers map the kit's OpenRAM macros to active-high enables.
Both macro clocks are driven from ``clk``, ``csb`` is driven by the inverted
``en`` and ``web`` by the inverted ``we``. Port 0 reads or writes and port 1
only reads. The wrappers and their macros are listed below.

===============  ======================================  =====  ====  =============
Wrapper          Kit macro                               Words  Bits  Write mask
===============  ======================================  =====  ====  =============
``sram_512x32``  ``sky130_sram_2kbyte_1rw1r_32x512_8``   512    32    4 bytes
``sram_256x32``  ``sky130_sram_1kbyte_1rw1r_32x256_8``   256    32    4 bytes
``sram_1024x8``  ``sky130_sram_1kbyte_1rw1r_8x1024_8``   1024   8     tied to 1
===============  ======================================  =====  ====  =============

The ports of ``sram_512x32`` are given below. The other two wrappers have the
same ports with their own address and data widths, and ``sram_1024x8`` has no
``wmask0``.

==========  =========  =====  ===========================================
Port        Direction  Width  Function
==========  =========  =====  ===========================================
``clk``     in         1      clock of both ports
``en0``     in         1      port 0 access enable, active high
``we0``     in         1      port 0 write, active high, with ``en0``
``wmask0``  in         4      byte write enables, bit b for bits 8b+7..8b
``addr0``   in         9      port 0 word address
``wdata0``  in         32     port 0 write data
``rdata0``  out        32     port 0 read data
``en1``     in         1      port 1 read enable, active high
``addr1``   in         9      port 1 word address
``rdata1``  out        32     port 1 read data
==========  =========  =====  ===========================================

An access is timed as follows. The address, enables, mask and write data of
an access presented in cycle 0 are registered by the macro at the rising edge
that ends cycle 0. A write takes effect in cycle 1. Read data appears after
the falling edge of cycle 1 and must be captured by a register at the rising
edge that ends cycle 1, because it becomes undefined again after that edge.
A read presented in cycle 1 or later returns the data written in cycle 0.

A port 1 read of the word that port 0 writes in the same cycle returns
undefined data. The design never lets them meet, and each unit that shares a
macro between a writer and a reader states how it keeps them apart.

The Liberty views of these macros are characterized at the typical corner
only, and they time the read data from the rising edge. Margins that rest on
them are estimates.

5.9.2 SRAM Simulation Models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every simulation of the design, RTL and netlist, uses the behavioural models
in ``tb/models/`` in place of the kit's own models, which print on every
access and time their reads with unscaled delays. The models carry the kit's
module and pin names, including ``vccd1`` and ``vssd1`` when
``USE_POWER_PINS`` is defined, and they behave as listed below.

* All inputs of a port are registered at the rising edge of its clock.
* The array is read and written at the following falling edge. Write data is
  stored byte by byte under ``wmask0``.
* Read data is driven at the falling edge and becomes unknown (X) at the next
  rising edge. A port that is not read drives X for the whole cycle.
* A port 1 read of the address that port 0 writes in the same cycle returns
  X on every bit.
* The array is not initialized, so it reads X until written.

The models use no system tasks and no delays, and they build with Icarus
Verilog and with Verilator (``--timing``). Two-state simulators turn X into a
value, so only four-state runs detect a read of undefined data.

5.9.3 Clock Gate and Clock Multiplexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_gate`` holds one ``sky130_fd_sc_hd__sdlclkp_4``, a latch-based gate
whose enable is latched while ``clk`` is low. Its ports are listed below.

===============  =========  ========================================================
Port             Direction  Function
===============  =========  ========================================================
``clk``          in         clock (``CLK``)
``enable``       in         functional enable, sampled at the rising edge (``GATE``)
``test_enable``  in         scan enable, forces the clock on (``SCE``)
``gclk``         out        gated clock (``GCLK``)
===============  =========  ========================================================

Every unit ties ``test_enable`` to its ``scan_en``. A gate drives at most
about 20 flip-flops.

``clock_mux`` holds one ``sky130_fd_sc_hd__mux2_2``. It drives ``clk_out``
from ``clk1`` when ``sel`` is 1 and from ``clk0`` otherwise. The select is
``test_mode``, which is constant in each mode, so the multiplexer needs no
glitch-free switching. The kit has no dedicated clock multiplexer cell.

5.9.4 Synchronizers
~~~~~~~~~~~~~~~~~~~~

``sync_2ff`` is a two-flip-flop synchronizer of ``WIDTH`` bits (default 1)
with an asynchronous clear to 0 on ``rst_n``. Its output follows a stable
input at the second rising edge of ``clk``. A multi-bit value crosses it only
if at most one bit changes between consecutive samples, as a Gray-coded
pointer does.

``reset_sync`` passes an active-low reset into the domain of ``clk`` through
two flip-flops without reset. Its output ``rst_out_n`` therefore asserts and
releases at the second rising edge of ``clk`` after the input changes (the
third when the change falls inside the first flip-flop's setup window), and
the clock must run while the reset is asserted. When ``test_mode`` is 1 the
output is ``rst_in_n`` itself, so scan controls every reset from its port.
