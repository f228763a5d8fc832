Berm-TXA interface
==================

This is what you see of Berm-TXA at its ports and through its registers. The
arithmetic and the pass schedule behind the results are in the Berm-TXA
specification.

Ports of berm_txa
-----------------

Every data and control input is captured in a register and every data and
control output comes from one. No path runs from an input to an output
through logic alone. The exceptions are the clocks, fe_clk_out (fe_clk
through one buffer), the resets and test_mode, which reach the reset pins
directly in test mode, and scan_en, which drives the scan multiplexers and
clock gates.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - north
     - Core clock, 156.25 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - axi_clk
     - in
     - 1
     -
     - north
     - Control clock, 78.125 MHz, from the core clock's source with rising
       edges aligned
   * - axi_rst_n
     - in
     - 1
     - async
     - north
     - Control reset, active low
   * - s_axil_awaddr, s_axil_araddr
     - in
     - 12
     - axi_clk
     - north
     - Byte addresses; bits 1:0 are ignored
   * - s_axil_awvalid, s_axil_awready, s_axil_wdata, s_axil_wstrb,
       s_axil_wvalid, s_axil_wready, s_axil_bresp, s_axil_bvalid,
       s_axil_bready, s_axil_arvalid, s_axil_arready, s_axil_rdata,
       s_axil_rresp, s_axil_rvalid, s_axil_rready
     -
     -
     - axi_clk
     - north
     - AXI4-Lite slave, 32-bit data
   * - irq
     - out
     - 1
     - axi_clk
     - north
     - Interrupt, active high, level
   * - s_ref_tdata, s_ref_tlast, s_ref_tvalid, s_ref_tready
     -
     - 32
     - core_clk
     - south
     - Reference stream x(n)
   * - s_rx_tdata, s_rx_tlast, s_rx_tvalid, s_rx_tready
     -
     - 32
     - core_clk
     - south
     - Received stream y(n)
   * - fe_clk
     - in
     - 1
     -
     - west
     - Front-end clock, 125 MHz, asynchronous to the others
   * - fe_rst_n
     - in
     - 1
     - async
     - west
     - Front-end reset, active low
   * - fe_in_data, fe_in_valid
     - in
     - 128, 1
     - fe_clk
     - west
     - Raw-sample bus from the front end
   * - fe_clk_out
     - out
     - 1
     -
     - east
     - fe_clk forwarded with the bus
   * - fe_out_data, fe_out_valid
     - out
     - 128, 1
     - fe_clk_out
     - east
     - The bus two fe_clk cycles later
   * - scan_en, test_mode
     - in
     - 1
     -
     - north
     - Scan shift enable and test mode
   * - scan_in, scan_out
     -
     - 39
     - by chain
     - north
     - Scan chains of at most 400 flops. Bits 0 to 23 run through the
       partitions (six each, u_order1 first) on core_clk, bits 24 to 36 on
       core_clk, bit 37 on axi_clk and bit 38 on fe_clk

Streams
-------

Each stream is an AXI4-Stream slave with its own tready. A beat is taken when
tvalid and tready are high at a rising edge of core_clk. tdata holds I in bits
31:16 and Q in bits 15:0. tready is high whenever the stream's skid buffer has
room and the core domain is out of reset. It is low from the second rising
edge of core_clk after core_rst_n falls, and rises at the third edge after
core_rst_n rises. The two streams' beats of
one frame must arrive within 15 cycles of each other, and a frame must be at
least 64 beats long. The skew is the number of beats that one stream has
offered, those of the current cycle included, beyond the beats taken on the
other. Within a skew of 4 beats neither stream is ever throttled (release 1.0
throttled a lead of exactly 4 beats once, a known issue that release 1.1
fixes). A larger skew holds the leading stream's tready low until the other
stream catches up, and never stops the other stream.

Pairing takes the oldest beat of each stream. The realignment rules for
tlast are in the Berm-TXA specification, section Realignment.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of unused addresses in the
register page return 0 with OKAY, and writes to them are ignored. wstrb is
honoured byte by byte for read-write registers, and a write to a command or
write-one-to-clear register acts only on the bytes that wstrb enables.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x42545841
     - Block identifier
   * - 0x004
     - CONFIG
     - RO
     - TAPS
     - [3:0] TAPS, [15:8] curve points (64), [31:16] block length (512)
   * - 0x008
     - CTRL
     - RW
     - 0
     - [0] ENABLE capture, [1] HOLD results, [2] ADAPT coefficients
   * - 0x00C
     - CMD
     - WO (core)
     -
     - [0] CLEAR_COEF, [1] CLEAR_POWER, [2] CLEAR_COUNT. Writing 1 makes a
       request, and reads return 0. CLEAR_COUNT clears PASS_COUNT,
       DROP_COUNT, DISCARD_REF and DISCARD_RX
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] BUSY fit running, [1] HELD results frozen, [2] CORE_RESET core
       domain in reset, [3] ALIGNED capture pairing. HELD falls when HOLD is
       cleared
   * - 0x014
     - IRQ_STATUS
     - W1C
     - 0
     - [0] PASS pass ended, [1] HELD set frozen, [2] DROP pairs dropped,
       [3] REALIGN realignment began
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - Same bits as IRQ_STATUS; irq = OR of (IRQ_STATUS AND IRQ_ENABLE)
   * - 0x020
     - MU
     - RW
     - 0x0000_8888
     - [3:0] mu_1, [7:4] mu_3, [11:8] mu_5, [15:12] mu_7
   * - 0x024
     - SHIFT
     - RW
     - 0
     - [2:0] s_1, [6:4] s_3, [10:8] s_5, [14:12] s_7
   * - 0x030
     - PASS_COUNT
     - RO (core)
     - 0
     - Passes ended since CLEAR_COUNT, wraps
   * - 0x034
     - DROP_COUNT
     - RO (core)
     - 0
     - Pairs dropped while the fit was busy, saturates
   * - 0x038
     - DISCARD_REF
     - RO (core)
     - 0
     - Reference beats discarded by realignment, saturates
   * - 0x03C
     - DISCARD_RX
     - RO (core)
     - 0
     - Received beats discarded by realignment, saturates
   * - 0x040
     - FIT_CYCLES
     - RO (core)
     - 0
     - Cycles of the last pass, counted as the specification states
   * - 0x044
     - POWER_SAMPLES
     - RO (core)
     - 0
     - Samples in the published power sums
   * - 0x080 + 8s
     - POWER_LO(s)
     - RO (core)
     - 0
     - Bits 31:0 of sum s: 0 S_yy, 1 S_p1, 2 S_nl, 3 S_ee, 4 S_x_re, 5 S_x_im
   * - 0x084 + 8s
     - POWER_HI(s)
     - RO (core)
     - 0
     - Bits 63:32 of sum s, as latched by the last low-word read
   * - 0x100 + 0x40q + 8m
     - COEF_RE(q,m)
     - RO (core)
     - 0
     - Snapshot of C(k,m) real part, sign-extended, q = 0..3 for k = 1,3,5,7,
       m = 0..TAPS-1; m = 7 gives the coefficient sum c_k
   * - 0x104 + 0x40q + 8m
     - COEF_IM(q,m)
     - RO (core)
     - 0
     - The imaginary part
   * - 0x400 + 8i
     - CURVE_MAG(i)
     - RO (core)
     - 0
     - Magnitude of curve point i (bits 31:0 of the curve word)
   * - 0x404 + 8i
     - CURVE_PHASE(i)
     - RO (core)
     - 0
     - Phase of point i (bits 63:32), as latched by the last CURVE_MAG read

Registers marked (core) live in the core domain and are reached through the
bridge. Every other register lives in the AXI domain and answers in the
cycle after the address and data are both present, unless a write goes first
(section Requests that meet). Writes to RO registers are ignored and answered
OKAY, and bits that no field names read 0.

Events
------

PASS is set at each pass end. HELD is set when a frozen set becomes complete.
DROP is set when a pair is dropped. REALIGN is set when a tlast mismatch
starts realignment. After a core reset it is set when the core leaves reset,
and is lost if the AXI domain is in reset then. IRQ_STATUS bits are cleared by
writing 1. If an event and a clear meet in one cycle, the event wins and the
bit stays set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read of a snapshot word in the cycle of a snapshot copy
     - Either the old or the new value of the word, whole. Set HOLD to read a
       whole set from one pass
   * - AXI read of a 64-bit power sum as two halves while results change
     - A read of POWER_LO(s) latches bits 63:32 of the same value. POWER_HI
       returns the latched half, so the two halves always belong together.
       One latch serves the six sums, so read the high half right after its
       low half
   * - AXI read of the curve RAM while the evaluator writes it
     - The evaluator's write goes first. The read waits one cycle and
       returns the word as it is after the write. CURVE_PHASE returns the half
       latched by the last CURVE_MAG read, so a point's magnitude and phase
       always belong together
   * - HOLD set during a pass
     - The set of that pass is published and then frozen
   * - HOLD cleared
     - The next pass end publishes
   * - Write of MU, CTRL.ADAPT or CMD.CLEAR_COEF during a pass
     - Takes effect in cycle 0 of the next pass
   * - Write of SHIFT during capture
     - Takes effect at the next block, at address 0. Coefficients fitted with
       other shifts are not rescaled, so clear them after a change
   * - CLEAR_POWER or CLEAR_COUNT during a pass
     - Held until the pass ends, then acts in the second cycle after its last
       cycle (cycle 0 of the next pass if that pass starts at once). The ended
       pass's sums and count are still published, and PASS_COUNT then reads 0
   * - CLEAR_POWER or CLEAR_COUNT while the fit is idle
     - Acts two cycles after it reaches the core, unless a pass starts in the
       next cycle, in which case it is held until that pass ends
   * - Event and IRQ_STATUS clear in one cycle
     - The event wins
   * - A read and a write that could start in one axi_clk cycle, on
       registers of the AXI domain
     - The write goes first, whether both name one register or two, and the
       read answers one cycle later than it would alone, with the registers
       as they are after the write. A write can start once its address and
       data have both arrived. Nothing is lost
   * - AXI access to a (core) register while the core is in reset
     - Waits until the core is out of reset, then completes normally
   * - Core reset while a (core) read or write is outstanding
     - The core reset acts at the second rising edge of core_clk after
       core_rst_n falls, and the AXI side sees it one axi_clk edge later.
       An access whose done the AXI side took before it saw the reset is
       answered OKAY with its data, even if the answer leaves during the
       reset. An access that the reset caught in the core ends with SLVERR
       (rdata 0). This includes a read whose data the core had registered
       when the reset cleared its done, before the AXI side took it. An access accepted after the AXI side saw the reset waits
       and completes once the core is out of reset. None hangs, and none is
       answered OKAY after it was lost
