Interface
=========

This document gives what is seen at the ports and registers of ``antlia_sce``. The function behind them is given in
the specification (Antlia-SCE specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 9.708 ns
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 40 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - south
     - configuration reset, active low, asynchronous assertion
   * - ``evt_valid``
     - in
     - 1
     - ``clk``
     - west
     - an event is offered
   * - ``evt_ready``
     - out
     - 1
     - ``clk``
     - west
     - the event is taken at this edge if ``evt_valid`` is high
   * - ``evt_x``, ``evt_y``
     - in
     - 7 each
     - ``clk``
     - west
     - pixel column and row
   * - ``evt_pol``
     - in
     - 1
     - ``clk``
     - west
     - polarity
   * - ``evt_window_end``
     - in
     - 1
     - ``clk``
     - west
     - closes the window; the word carries no pixel
   * - ``spk_valid``
     - out
     - 1
     - ``clk``
     - east
     - a spike word is offered
   * - ``spk_ready``
     - in
     - 1
     - ``clk``
     - east
     - the word is taken at this edge if ``spk_valid`` is high
   * - ``spk_x``, ``spk_y``
     - out
     - 6 each
     - ``clk``
     - east
     - output column and row
   * - ``spk_ch``
     - out
     - 3
     - ``clk``
     - east
     - channel
   * - ``spk_window_end``
     - out
     - 1
     - ``clk``
     - east
     - ends a pass; the word carries no spike and has ``x``, ``y`` and ``ch`` zero
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - four-phase request
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - four-phase acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - south
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - routes the reset pins past their synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk``
     - south
     - eight scan chains, stitched in the layout

Every output comes from a flop and every input enters a flop, except ``spk_ready``. It drives the load enable of the
spike output register and the serializer's step directly, because a registered ready would either repeat a word or
halve the output rate.

Port timing
-----------

Budgets are counted from the mean clock arrival at the port registers. The neighbours are modelled as sg13g2_buf_2
drivers and as the loads in the table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``evt_``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
     - 10 fF
   * - ``spk_``
     - ``clk``
     - 4.9 ns
     - 4.9 ns
     - 50 fF
   * - ``reg_``
     - ``cfg_clk``
     - 16 ns
     - 16 ns
     - 20 fF

The path from ``spk_ready`` to the output register has 9.708 - 4.9 - 0.3 = 4.5 ns.

Event stream
------------

A word is transferred at a rising edge of ``clk`` where ``evt_valid`` and ``evt_ready`` are both high.
``evt_ready`` does not depend on ``evt_valid``. Two events can be taken in consecutive cycles when the input
register was empty before the first. Otherwise the block takes at most one event every two cycles. The source may
offer words in every cycle. ``evt_ready`` is low

* while the core is in reset and during the 1,024 cycles of initialization that follow it,
* while the spike FIFO stalls the pipeline, and while it holds more than 28 records or more than 168 queued spikes,
  not counting the word in the spike output register, so that ``evt_ready`` can be a flop loaded ahead of the stall,
* while the input register holds an event that will not leave at the next edge, which includes a waiting window end.

A window-end word waits in the input register until the previous pass and its clear are complete, the binning
pipeline is empty and the run enable is set. Events that follow it are taken only after the swap, and count in the
next window.

Spike stream
------------

A word is transferred at a rising edge of ``clk`` where ``spk_valid`` and ``spk_ready`` are both high. Once
``spk_valid`` is high, the word stays unchanged until it is transferred. With ``spk_ready`` held high, one word leaves
in every cycle in which the FIFO holds one. The words follow the spike order of the specification, and each pass ends
with exactly one window-end word. ``spk_valid`` is low while the core is in reset.

Register port
-------------

An access follows the four-phase handshake on ``cfg_clk``:

#. The user drives ``reg_we``, ``reg_addr`` and (for a write) ``reg_wdata`` and raises ``reg_req``, keeping them
   until ``reg_ack`` is high.
#. The block performs the access and raises ``reg_ack``. After a read, ``reg_rdata`` holds the data while ``reg_ack``
   is high.
#. The user drops ``reg_req``.
#. The block drops ``reg_ack``. The next access may start once ``reg_ack`` is low.

When the core is free, ``reg_ack`` rises at the fifth or sixth ``cfg_clk`` edge after ``reg_req`` rises and falls at
the second edge after ``reg_req`` falls. ``reg_rdata`` is loaded only when a read is acknowledged, so a write leaves it
unchanged. A write to CONTROL, a THRESHOLD or a WEIGHT register waits, unacknowledged, while a pass is busy, and is
performed after the pass. Reads never wait.

Registers
---------

All registers are 32 bits wide and reset to zero on ``rst_n``, so the configuration is written again after a core
reset. ``cfg_rst_n`` does not change them. A write to an
address that the table does not list is acknowledged and has no effect, and a read of one returns zero. A write to a
read-only register is acknowledged and has no effect. Bits that the table does not list read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - CONTROL
     - read, write
     - bit 0 run enable; bits 15:8 channel enables, bit ``8+c`` for channel ``c``
   * - 0x01
     - STATUS
     - read
     - bit 0 initialized; bit 1 pass busy; bit 2 clear busy; bit 3 active count bank. Bits 1 and 2 are 0 during
       initialization and during a BIST.
   * - 0x08, 0x09
     - THRESHOLD0, THRESHOLD1
     - read, write
     - threshold of channel ``c`` in register ``0x08 + c/4``, bits ``8*(c%4)+6`` to ``8*(c%4)``
   * - 0x10 to 0x21
     - WEIGHT0 to WEIGHT17
     - read, write
     - weight nibble ``k`` in register ``0x10 + k/8``, bits ``4*(k%8)+3`` to ``4*(k%8)``

The weight of channel ``c``, polarity ``p``, kernel row ``ky`` and column ``kx`` is nibble
``k = ((c*2 + p)*3 + ky)*3 + kx``, a 4-bit two's complement number. A channel whose enable is clear is neither
updated nor fires. The run enable gates the swap of a waiting window end.

Meeting requests
----------------

A register access meets the core's other requests in the cycle in which the core samples its request, once the
request has crossed into the ``clk`` domain. A STATUS read issued at the same time shows the state that such an
access meets.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A write to CONTROL, THRESHOLD or WEIGHT while a pass is busy
     - The write waits without acknowledge and is performed when the pass ends, before a window end that waits
       behind the pass is swapped in. The pass uses the old value.
   * - A write that was acknowledged before a window-end word was offered
     - The pass of that window uses the new value.
   * - A write sampled while no pass is busy and a window end waits in the input register
     - The order is free: the pass may use the old or the new value. Reload with the run enable clear to fix it.
   * - A write to any address in flight when a waiting window end could be swapped
     - The swap waits until the write has reached its register, at most two cycles.
   * - A read of any register during a pass
     - Performed at once. STATUS shows the state at the core's sampling cycle.
   * - A window end that meets a pass or a clear
     - The window end waits in the input register, with ``evt_ready`` low, until both are complete.
   * - A write to CONTROL, THRESHOLD or WEIGHT that waits on a pass, with a window end waiting in the input register
     - The write is performed when the pass ends, and the window end waits until the written value is in its
       register, also after a pass of an empty window, whose clear ends before the pass. A write that clears the run
       enable therefore keeps the window end waiting, and a THRESHOLD or WEIGHT write is used by its pass.
   * - Two window ends back to back
     - The second waits for the first pass and its clear, then runs a pass of an empty window, which gives one
       window-end word.
   * - A full spike FIFO during a pass or during binning
     - Both stop for the cycles of the stall. No event, count or spike is lost.
   * - ``rst_n`` during an access that the core has not yet performed, including a write waiting for a pass
     - The access is performed after the reset with the fields held on the ``cfg_clk`` side, then acknowledged.
   * - ``rst_n`` during an access that the core has performed, before its acknowledge reached the last ``cfg_clk``
       synchronizer stage
     - The acknowledge is lost and the access is performed again after the reset. A read returns the value after the
       reset, and a write leaves the written value.
   * - ``rst_n`` during an access whose acknowledge is in the last ``cfg_clk`` stage
     - ``reg_ack`` rises at the first ``cfg_clk`` edge after ``rst_n`` falls, with the read data from before the reset.
       This is the only edge at which an acknowledge can rise while a reset is asserted. A write acknowledged this way
       is then cleared by the reset.
   * - ``rst_n`` while ``reg_ack`` is high
     - ``reg_ack`` stays high until ``reg_req`` falls. If the request is still high after the reset, the core performs
       the access once more, which changes nothing for a read and rewrites the value for a write.
   * - ``cfg_rst_n`` during an access
     - ``reg_ack`` and ``reg_rdata`` clear at once and the access ends without acknowledge. A write that the core had
       not yet performed, including one waiting for a pass, is cancelled when the core sees the request fall, unless
       the core performs it in the two or three ``clk`` cycles before. The register therefore holds either its old
       value or the full new value, never a mix.
   * - An access in the first ``cfg_clk`` cycle after ``cfg_rst_n`` is released
     - Performed normally, with its own fields, before it is acknowledged.
   * - An access raised during a core reset, during initialization or in the first cycle after the reset
     - Held, then performed once the core leaves reset. Initialization does not delay it.
   * - An event offered in the first cycle after initialization
     - Taken normally.

BIST registers
--------------

Release 1.4 adds the registers of the SRAM built-in self-test at 0x30 to 0x3F. Each reads zero until a start request or
a BIST_SELECT write has been made, and the reserved addresses 0x37 to 0x3F read zero. The SRAMs are numbered 0 and 1 for count banks 0
and 1, and 2 to 5 for membrane banks 0 to 3.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x30
     - BIST_CONTROL
     - write
     - bits 31:16 key, 0xB157 for a start; bit 0 start. Reads zero.
   * - 0x31
     - BIST_STATUS
     - read
     - bit 0 BUSY, from the taken start until done; bit 1 DONE, the last BIST ran to its end; bit 2 FAIL, some SRAM
       failed; bit 3 REFUSED, the last start request was refused; bits 13:8 fail flag of SRAM 0 to 5
   * - 0x32
     - BIST_CYCLES
     - read
     - bits 15:0 ``clk`` cycles from the taken start to done, of the last BIST. Counts up from zero while a BIST
       runs.
   * - 0x33
     - BIST_SELECT
     - read, write
     - bits 2:0 the SRAM that 0x34 to 0x36 report; 6 and 7 report zero
   * - 0x34
     - BIST_RESULT
     - read
     - bit 31 fail flag of the selected SRAM; bits 9:0 the address of its first failing read
   * - 0x35, 0x36
     - BIST_BITS_LOW, BIST_BITS_HIGH
     - read
     - bits 31:0 and 63:32 of the first failing word's failing bits, expected XOR read

A taken start clears DONE, FAIL, REFUSED, the fail flags and the results, and sets BUSY. A refused start sets REFUSED
and changes nothing else. BIST_SELECT keeps its value.

.. list-table::
   :header-rows: 1

   * - Requests that meet a BIST
     - Outcome
   * - A start request while the run enable is set, before initialization is done, during a pass or a clear, with a
       window end waiting, during a BIST, or with a wrong key
     - Refused. BIST_STATUS shows REFUSED until the next start request.
   * - A write to CONTROL, THRESHOLD or WEIGHT during a BIST
     - Waits without acknowledge and is performed when the BIST is done.
   * - A read during a BIST
     - Performed at once.
   * - Events during a BIST
     - ``evt_ready`` is low from the cycle after the start is taken until the BIST is done.
   * - ``rst_n`` during a BIST
     - The BIST stops, every BIST register clears and initialization rewrites all six SRAMs.
