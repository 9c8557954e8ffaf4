5.8 Port Units
--------------

The port units connect the core to the AXI4-Lite bus and to the decoder
streams. In each of them the VALID and READY flip-flops of the port are
cleared directly by the reset port (``port_rst_n``) and are held low by the
synchronized reset (``rst_n``) until it releases. Every other flip-flop takes
``rst_n``. The 128 beat registers of the handoff port sit behind clock gates.
The few data registers of the soft-bit and frame-number ports load through
enables.

5.8.1 Handoff Port
~~~~~~~~~~~~~~~~~~

``handoff_port`` holds one record of two beats. ``in_ready`` is high while
``handoff_valid`` is low. A record taken in cycle c (``in_valid`` and
``in_ready``) puts beat 0 (``in_data[63:0]``) on ``handoff_data`` in cycle
c + 1 with ``handoff_last`` low, and keeps beat 1 (``in_data[127:64]``) in a
holding register. At the edge at which beat 0 is accepted, beat 1 is loaded
with ``handoff_last`` high, and at the edge at which beat 1 is accepted,
``handoff_valid`` falls. The next record can therefore be taken one cycle
after beat 1 is accepted.

5.8.2 Soft-Bit Port
~~~~~~~~~~~~~~~~~~~

``soft_port`` streams ``count`` values after a one-cycle ``start``, from
addresses 0 to ``count`` - 1 of the soft-buffer half that the top level
selects (section 6). ``done`` is a level, low from the cycle after ``start``
until the cycle after the last value is accepted, and high otherwise. A read
is decided in cycle c, and presented to the soft buffer in cycle c + 1, when
the output register (unless it is emptied in cycle c), a four-entry FIFO and
the reads in flight together hold fewer than four values. The read data is
captured at the end of cycle c + 2 and is loaded into the output register at
the end of cycle c + 3 if that is empty or being emptied and the FIFO is
empty, and into the FIFO otherwise. The output register refills from the FIFO
at the edge at which a value is accepted. With ``soft_ready`` high the stream
runs at one value a cycle, and with ``start`` in cycle s the first value is on
the port in cycle s + 5. ``soft_last`` marks the value from address
``count`` - 1. ``start`` is ignored while ``done`` is low, and a ``count`` of
0 sends nothing.

5.8.3 Frame-Number Port
~~~~~~~~~~~~~~~~~~~~~~~

``fn_port`` raises ``fn_ready`` in the first cycle after the synchronized
reset releases and keeps it high. A frame number accepted at an edge appears
on ``out_data`` with a one-cycle ``out_valid`` in the cycle after that edge.

5.8.4 AXI Slave
~~~~~~~~~~~~~~~

``axi_slave`` holds one write address, one write data and one read address.
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high while the
corresponding holding register is empty, so the write address and write data
are taken independently and in either order. A write is performed in the
first cycle in which its address and data are both held and no write
response is waiting, and a read in the first cycle in which its address is
held, no read response is waiting and no write is performed. A write
response is waiting from the cycle after the write completes until its
handshake or the slave's internal reset, and the clear of ``s_axi_bvalid``
by the reset port does not end it. A write held behind a waiting response
when ``axi_aresetn`` falls is therefore dropped. A register access takes
that one cycle and its response is valid in the next. A neighbor-table
access toggles ``nbr_req_toggle`` with ``nbr_req_write``, ``nbr_req_addr``
and ``nbr_req_wdata`` in that cycle, waits until ``nbr_ack_toggle`` equals
``nbr_req_toggle`` and then gives its response (with ``nbr_ack_rdata`` for a
read). Only one table access is outstanding. While the status bus shows
``CORE_READY`` low, a table access or a COMMAND write is answered with
SLVERR without a request, and a table access that is waiting is ended with
SLVERR.

A COMMAND write loads ``cmd_code`` and toggles ``cmd_toggle`` in the same
cycle. An event is seen when a bit of ``evt_toggle`` differs from the slave's
copy while ``CORE_READY`` is high, and the copy follows ``evt_toggle`` in
every cycle. In the first cycle after the slave's reset the copy is loaded
without an event. ``irq`` is a flip-flop loaded every cycle with the OR of
``INT_STATUS`` and ``INT_ENABLE`` bitwise ANDed.

Every signal from the slave to the sequencer comes from a flip-flop that
changes on an ``axi_clk`` edge, and every signal from the sequencer is a
``core_clk`` flip-flop, so each crossing is a single ``core_clk`` cycle.
