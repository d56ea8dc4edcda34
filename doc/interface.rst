Camrose-JD interface
====================

Camrose-JD has four interfaces: the burst-buffer read port on the west edge, the symbol output on the east edge, the register port on the north edge and the scan port on the south edge.
The burst-buffer port and the symbol output are synchronous to clk_jd, the register port to clk_ctl.
The two clocks are asynchronous to each other.
Every value on a port is sampled or launched at the rising edge of its clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - width
     - function
   * - clk_jd
     - in
     - 1
     - datapath clock, 137 MHz
   * - rst_jd_n
     - in
     - 1
     - clk_jd domain reset, active low, asynchronous assertion
   * - clk_ctl
     - in
     - 1
     - register port clock, 65 MHz
   * - rst_ctl_n
     - in
     - 1
     - clk_ctl domain reset, active low, asynchronous assertion
   * - bb_addr
     - out
     - 10
     - burst-buffer chip address
   * - bb_rd
     - out
     - 1
     - burst-buffer read strobe
   * - bb_rdata
     - in
     - 24
     - chip read two cycles after its address: bits 11:0 are I, bits 23:12 are Q, two's complement
   * - sym_valid
     - out
     - 1
     - soft symbol valid
   * - sym_ready
     - in
     - 1
     - sink can accept a symbol
   * - sym_data
     - out
     - 32
     - soft symbol: bits 15:0 are I, bits 31:16 are Q, two's complement
   * - sym_code
     - out
     - 4
     - code index of the symbol (0 to 15)
   * - sym_last
     - out
     - 1
     - last symbol of the slot
   * - reg_req
     - in
     - 1
     - register access request
   * - reg_we
     - in
     - 1
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 8
     - register address (word address)
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ack
     - out
     - 1
     - access complete
   * - reg_rdata
     - out
     - 32
     - read data while reg_ack is high after a read, zero otherwise
   * - reg_irq
     - out
     - 1
     - interrupt, level, active high
   * - scan_en
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - test_mode
     - in
     - 1
     - bypasses the reset synchronizers; 0 in functional operation
   * - scan_in
     - in
     - 8
     - scan chain inputs (chains 0 to 6 on clk_jd, chain 7 on clk_ctl)
   * - scan_out
     - out
     - 8
     - scan chain outputs

Burst-buffer read port
----------------------

The block reads the two data fields of a timeslot from the neighbouring burst buffer.
A read is issued by driving bb_addr with bb_rd high for one cycle.
The chip at that address is returned on bb_rdata two clk_jd cycles later: an address launched at edge n is sampled at edge n+2.
bb_rdata is ignored in every other cycle.
bb_rd and bb_addr come straight from flops, and bb_rdata goes straight into flops.

After an accepted START the loader reads 367 chips for each field, field 1 first: chip c of field f is read from address (FIELD_BASE.field_f + c) modulo 1024, for c = 0 to 366, in increasing order.
Reads may be issued in back-to-back cycles and may pause.
No other reads are issued during a slot, and bb_rd stays low while the block is idle and while rst_jd_n is asserted.

Symbol output
-------------

A symbol transfers at a clk_jd edge where sym_valid and sym_ready are both high.
While sym_valid is high and sym_ready is low, sym_valid, sym_data, sym_code and sym_last hold their values.
sym_ready may change in any cycle, and the block accepts any pattern of back-pressure for any length of time.
sym_valid stays low while rst_jd_n is asserted.

The symbols of a slot are given code by code, for the surviving codes in increasing code index.
Each code gives 44 symbols: symbols 0 to 21 of field 1, then symbols 0 to 21 of field 2.
sym_last is high on the last symbol of the slot only.
A slot in which no code survives gives no symbols.

Each soft symbol is the zero-forcing estimate of the data symbol on a fixed scale, the same for every slot: with the response words and chips taken as integers, sym_data carries the estimate times 2 to the power OUT_SCALE.OUT_SHIFT, rounded and saturated to 16 bits for each of I and Q (see the specification, section Arithmetic).

Register port
-------------

An access is a four-phase handshake on clk_ctl.
The host raises reg_req with reg_we, reg_addr and reg_wdata, and holds all four until reg_ack is high.
The block raises reg_ack when the access is complete, with the read data on reg_rdata.
The host then lowers reg_req, and the block lowers reg_ack at the clk_ctl edge at which it samples reg_req low.
The host starts the next access only after it has sampled reg_ack low.
Accesses to local registers complete in at most three clk_ctl cycles.
START and RESPONSE_DATA cross to clk_jd and complete in at most 16 clk_ctl cycles.
An access's cycles are counted from the clk_ctl edge that first samples reg_req high to the edge that first samples reg_ack high.

reg_ack stays low while rst_ctl_n is asserted and until the register file has left reset, two or three clk_ctl edges after the release.
A request that is raised in the first cycles after rst_ctl_n is released is held off until then, and then completes normally.

Registers
~~~~~~~~~

Addresses are word addresses.
Reserved bits read 0 and ignore writes.
A read of a write-only register returns 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - addr
     - name
     - access
     - contents
   * - 0x00
     - ID
     - R
     - 0x4A440100
   * - 0x01
     - CONTROL
     - W
     - bit 0 START: a write with bit 0 set starts a slot
   * - 0x02
     - STATUS
     - R
     - bit 0 BUSY, bit 1 DONE, bit 2 ABORTED, bit 3 UNSETTLED, bits 8:4 SURVIVORS (0 to 16), bits 31:16 KEEP (surviving code mask)
   * - 0x03
     - ERROR
     - R/W1C
     - bit 0 START_BUSY, bit 1 RESPONSE_BUSY, bit 2 JD_RESET, bit 3 BAD_ACCESS
   * - 0x04
     - IRQ_STATUS
     - R/W1C
     - bit 0 DONE, bit 1 ABORT, bit 2 ERROR
   * - 0x05
     - IRQ_ENABLE
     - RW
     - bits 2:0, one enable for each IRQ_STATUS bit; reset 0
   * - 0x06
     - THRESHOLD
     - RW
     - bits 23:0, the keep threshold tau times 16 (unsigned, 4 fractional bits), in squared chip units; reset 0x000400
   * - 0x07
     - FIELD_BASE
     - RW
     - bits 9:0 field 1 base address, bits 25:16 field 2 base address; reset 0x01F00000
   * - 0x08
     - OUT_SCALE
     - RW
     - bits 4:0 OUT_SHIFT, the output scale exponent (0 to 31); reset 16
   * - 0x09
     - RESPONSE_POINTER
     - RW
     - bits 8:0, the response word that the next RESPONSE_DATA write fills: code times 32 plus tap; reset 0
   * - 0x0A
     - RESPONSE_DATA
     - W
     - bits 15:0 I, bits 31:16 Q of one response tap; the pointer then increments modulo 512
   * - 0x0B
     - SLOT_CYCLES
     - R
     - bits 16:0, clk_jd cycles of the last completed slot, from the cycle the datapath starts (one clk_jd cycle after START is accepted, or later while the previous slot's final status is still waiting to be sent) to the cycle the slot ends, both included; the count stops at 0x1FFFF

An access to any other address, a write to ID, STATUS or SLOT_CYCLES, and a read of CONTROL or RESPONSE_DATA completes normally with read data 0, changes nothing and sets ERROR.BAD_ACCESS.

THRESHOLD, FIELD_BASE and OUT_SCALE are copied into the clk_jd domain when START is accepted, so a write to them during a slot takes effect from the next slot.

The responses are written through RESPONSE_POINTER and RESPONSE_DATA.
Tap n (0 to 30) of code k (0 to 15) goes to pointer value 32k + n.
Pointer value 32k + 31 holds a word that the block never reads.
The response memories keep their contents across both resets and across slots, so a host needs to rewrite only the responses that change.

Interrupt
~~~~~~~~~

reg_irq is high while any IRQ_STATUS bit is set together with its IRQ_ENABLE bit.
IRQ_STATUS.DONE sets when a slot ends normally, ABORT when a running slot is ended by rst_jd_n, and ERROR at every event that sets an ERROR bit, including one that is already set.
Each bit stays set until the host writes 1 to it.

Slot control
------------

A write to CONTROL with bit 0 set is sent to the clk_jd domain, which decides it.
If the datapath is idle, the slot starts: the register write completes, STATUS.DONE and STATUS.ABORTED clear and STATUS.BUSY reads 1 from the next read.
If the datapath is busy, START is refused: the write completes, ERROR.START_BUSY sets, and the running slot is not disturbed.

The datapath is busy from the cycle START is accepted until the last symbol of the slot has transferred, or until the slot ends with no surviving code.
When a slot ends, STATUS.BUSY clears, STATUS.DONE sets, SURVIVORS, KEEP, UNSETTLED and SLOT_CYCLES give the slot's results, and IRQ_STATUS.DONE sets.
STATUS reaches clk_ctl through a synchronizer, so it can lag the datapath by up to 12 clk_ctl cycles.

A write to CONTROL with bit 0 clear is a local access: it completes normally and has no effect.
SURVIVORS, KEEP, UNSETTLED and SLOT_CYCLES keep the last completed slot's values during a slot and are not cleared by START.
If a START is accepted before the previous slot's final status has reached clk_ctl, that status still loads the results and sets IRQ_STATUS.DONE when it arrives, while STATUS.DONE stays 0 for the new slot.

A RESPONSE_DATA write while the datapath is busy is refused: the memory and the pointer are unchanged, the write completes and ERROR.RESPONSE_BUSY sets.
The decision is made in the clk_jd domain, so a write that races the start of a slot is either written before START is accepted or refused.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - START while busy
     - refused, ERROR.START_BUSY, slot undisturbed
   * - RESPONSE_DATA while busy
     - refused, ERROR.RESPONSE_BUSY, memory and pointer unchanged
   * - THRESHOLD, FIELD_BASE or OUT_SCALE written while busy
     - written at once, used from the next START
   * - local register read or write while busy
     - completes normally
   * - START or RESPONSE_DATA while rst_jd_n is asserted
     - completes with ERROR.JD_RESET and has no effect
   * - START or RESPONSE_DATA in flight when rst_jd_n asserts
     - a request that completes normally has taken effect. It completes with ERROR.JD_RESET and no effect if rst_jd_n asserts before the third clk_jd edge after the clk_ctl edge that samples reg_req. Otherwise, after JD_RESET, the response word may have been written (the pointer is unchanged), and a START may have started a slot that the reset abandoned without setting ABORTED. A START that completes normally while rst_jd_n is asserted may or may not set ABORTED
   * - START or RESPONSE_DATA in the first clk_ctl cycles after rst_jd_n is released
     - either completes normally or completes with ERROR.JD_RESET and no effect; never a partial effect
   * - sym_ready low for any length of time
     - the slot waits, BUSY stays 1, no symbol is lost or repeated
   * - rst_jd_n while a slot's final status is crossing to clk_ctl
     - the slot is always reported DONE and may also be reported ABORTED
   * - STATUS read in the first 12 clk_ctl cycles after rst_ctl_n is released
     - BUSY reads 1 until the first status from clk_jd has arrived, then the true state

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain.
From the assertion of rst_jd_n until the first read or symbol after it, bb_rd, bb_addr, sym_valid, sym_code and sym_last are 0; sym_data is not defined until the first symbol.
In test_mode the synchronizers are bypassed.
Each reset must be held low for at least 62 ns while both clocks run.
This is four clk_ctl cycles (61.54 ns) rounded up, and more than eight clk_jd cycles, and it covers the other domain's synchronizers and any transfer between the clocks that the reset must clear.
The two resets may be asserted and released in any order and at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - rst_jd_n alone
     - The running slot, if any, is abandoned: the loader stops, the FIFO empties, sym_valid and bb_rd go low. The datapath leaves reset idle. The clk_ctl side sees the reset within four clk_ctl cycles of its assertion and then clears STATUS.BUSY while the reset lasts, and if a slot was running it sets STATUS.ABORTED and IRQ_STATUS.ABORT. The reset does not clear STATUS.DONE. After release the first status from clk_jd reports idle, and if the last slot ended before the reset, from the edge at which its last symbol transferred, and rst_ctl_n has not been asserted since that edge, it also reports that end: STATUS.DONE sets, and IRQ_STATUS.DONE sets unless DONE was already set. SURVIVORS, KEEP, UNSETTLED and SLOT_CYCLES are not defined from then until the next slot ends. Register contents, the response pointer and the response memories are kept.
   * - rst_ctl_n alone
     - Every register returns to its reset value, reg_ack and reg_irq go low and an access in progress is dropped. A running slot continues undisturbed with the configuration it captured at START. After release, STATUS.BUSY reads 1 until the clk_jd side has sent its state again, which it does within 12 clk_ctl cycles. If the last slot had already ended and rst_jd_n has not been asserted since its end, that first status sets STATUS.DONE and loads the results without setting IRQ_STATUS.DONE, and the first status after the reset raises no DONE interrupt, even when it carries the end of a slot that ended after the release; a slot whose end is carried by a later status raises DONE as usual. A START whose write the reset cut can still have started a slot. The first status after the release can still report the previous slot's end, STATUS reads BUSY 1 and DONE 0 from the status sent at the new slot's start, and the new slot's end is reported as that of any slot. ABORTED sets only if the clk_ctl side knew that a slot was running, from a START that completed normally or from a status, so a rst_jd_n before the first status after rst_ctl_n does not set it.
   * - both
     - The block returns to its power-on state apart from the memory contents.

Scan
----

In functional operation scan_en and test_mode are 0.
In shift mode both clocks run at 20 MHz with scan_en and test_mode at 1.
Chains 0 to 6 hold the clk_jd flops and chain 7 the clk_ctl flops.
scan_out carries no functional data.

ECO revision
------------

The ECO revision has the same ports, registers, reset values and timing as the base revision, and ID reads 0x4A440100 in both.
It differs only in which codes survive a slot, because a code that passes the threshold can also be dropped by the 12 dB rule (see the specification, section ECO revision).
STATUS.KEEP and SURVIVORS show the smaller surviving set, the symbol output carries only its codes, and SLOT_CYCLES includes the refactor and second solve that a drop by this rule starts.
