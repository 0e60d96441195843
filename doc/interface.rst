Hangzhou-DEM interface
======================

``soqpsk_demod`` takes complex baseband samples from the converter, recovers
timing and carrier, equalizes, detects the bits and hands them to the frame
synchronizer as bytes. Firmware reaches the loop settings, the equalizer taps,
the preamble capture and the status over an AXI4-Lite slave. This page gives
what is seen at the ports and registers. The internal arithmetic is in the
plan (``doc/plan.rst``).

Ports
-----

All ports are single-ended CMOS at the core supply. Buses are two's complement
where they carry signed values. ``EQ_TAPS`` (6 to 12) is the only parameter. The
delivered design uses 6, its default.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 137.5 MHz, southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - ``core_clk`` divided by two outside the block, rising edges aligned
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``adc_dclk``
     - in
     - 1
     -
     - converter data clock, 64 MHz at most, asynchronous
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - converter domain reset, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 10 each
     - ``adc_dclk``
     - one complex sample on every rising edge
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write address (byte address, bits 1:0 ignored)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response, always OKAY
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data and response (always OKAY)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - read data handshake
   * - ``fs_data``
     - out
     - 8
     - ``core_clk``
     - decoded byte, first bit in time in bit 7
   * - ``fs_valid``, ``fs_ready``
     - out, in
     - 1
     - ``core_clk``
     - byte handshake
   * - ``fs_timing_lock``, ``fs_carrier_lock``
     - out
     - 1
     - ``core_clk``
     - lock flags, as in ``STATUS``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` on every root clock and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - chain inputs and outputs

In functional use ``scan_mode`` and ``scan_en`` are held low. The RTL ties
``scan_out`` low; the chains are stitched into the netlist after placement.

Converter input
---------------

A sample is taken on every rising edge of ``adc_dclk`` while the converter
FIFO's write side is out of reset. ``adc_dclk`` may stop, and change its rate
up to 64 MHz, at any time. The input range is 2.0 to 4.0 samples per bit, set
through the converter clock together with the bit rate. There is no decimator,
so a higher ratio would fold converter noise onto the detector. For best
results the signal envelope should sit near 400 LSB.

Each sample lands in one of four landing registers at its ``adc_dclk`` edge,
whatever the FIFO holds. The FIFO's core side takes it two to three core
cycles later. It passes the sample straight to the datapath if the 8-entry
FIFO is empty and the datapath asks for a sample in that cycle. Otherwise it
puts the sample into the FIFO if the FIFO has room, and an entry leaving in
the same cycle makes room. If not, the sample is dropped and
``FIFO_OVERFLOW`` is set a few core cycles after its converter edge, whatever
``adc_dclk`` does next. A drop therefore depends on what the FIFO holds when
the sample reaches the core side.

Byte output
-----------

``fs_valid`` rises when a byte is available. ``fs_data`` holds its value while
``fs_valid`` is high and ``fs_ready`` is low, and a byte is taken on each rising
edge of ``core_clk`` that sees both high. Bytes carry the decoded bits in
order, the earliest in bit 7. The detector releases a block of 256 bits (32
bytes) at a time into one of two block buffers, and the bytes leave as
``fs_ready`` allows. A frame synchronizer that accepts one byte every 32
cycles on average keeps up at 34.4 Mbit/s. If a decode pass starts while
both block buffers still hold unread bits, the new block is dropped and
``OUTPUT_OVERFLOW`` is set. Each block is decoded on its own, so the blocks
around a dropped one are unaffected.

``BIT_COUNT`` is the stream index of the last bit that the byte packer has
taken, plus one, so a dropped block is counted when the first bit of a later
block is taken. Bit
``n`` of the stream is the bit whose on-time sample has capture-point index
``2 * (n - DETECTOR_DELAY)``, where ``DETECTOR_DELAY`` is 2, so the first two
bits after a core reset carry no data. Firmware uses this to program a capture at a known
preamble position.

AXI4-Lite slave
---------------

The slave takes one read and one write at a time. Address and data of a write
may arrive in either order or together. No output depends combinationally on
an input; every ready and valid comes from a register. Byte strobes apply to
every writable register. Accesses to addresses that hold no register read zero
and ignore writes, both with OKAY. A read of the capture window goes through
the core domain and its SRAM, so its data come later than a register's.
``s_axi_rvalid`` is high from the fifth rising edge of ``axi_clk`` after the
edge that takes the read address, so the master takes the data at the sixth
at the earliest, whichever core slot the request meets.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44454D01
     - design identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0
     - bit 0 ``EQ_MODE`` (0 CMA, 1 MMSE); bit 1 ``EQ_FREEZE`` (1 holds the CMA taps)
   * - 0x008
     - ``COMMAND``
     - WO, reads 0
     - 0x0
     - bit 0 ``TAP_LOAD``; bit 1 ``CAPTURE_ARM``; writing 1 issues the command once
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0x0
     - bit 0 ``TIMING_LOCK``; bit 1 ``CARRIER_LOCK``; bit 2 ``FIFO_OVERFLOW`` (sticky);
       bit 3 ``OUTPUT_OVERFLOW`` (sticky); bit 4 ``CAPTURE_BUSY``; bit 5 ``CAPTURE_DONE``
       (sticky); bit 6 ``TAP_LOAD_BUSY``
   * - 0x010
     - ``TIMING_STEP``
     - RW
     - 0x780000
     - bits 23:0, interpolants per input sample, unsigned with 23 fraction bits
       (two per bit: 0x780000 is 0.9375 for 30 Mbit/s at 64 MHz). 0x400000 to
       0x800000 (4.0 to 2.0 samples per bit) are supported, and larger values
       are not
   * - 0x014
     - ``TIMING_STEP_INV``
     - RW
     - 0x4444
     - bits 15:0, the reciprocal of ``TIMING_STEP``, unsigned with 14 fraction bits
   * - 0x018
     - ``TIMING_GAIN``
     - RW
     - plan
     - bits 4:0 proportional shift, bits 12:8 integral shift
   * - 0x01C
     - ``CARRIER_GAIN``
     - RW
     - plan
     - bits 4:0 proportional shift, bits 12:8 integral shift
   * - 0x020
     - ``EQ_CONFIG``
     - RW
     - plan
     - bits 4:0 CMA step shift; bits 27:16 CMA modulus (amplitude, unsigned)
   * - 0x024
     - ``LOCK_CONFIG``
     - RW
     - plan
     - bits 15:0 timing lock threshold; bits 31:16 carrier lock threshold
   * - 0x028
     - ``CAPTURE_START``
     - RW
     - 0x0
     - capture-point sample index at which an armed capture starts
   * - 0x02C
     - ``SAMPLE_COUNT``
     - RO
     - 0x0
     - capture-point sample counter
   * - 0x030
     - ``BIT_COUNT``
     - RO
     - 0x0
     - decoded bit counter
   * - 0x034
     - ``CARRIER_FREQ``
     - RO
     - 0x0
     - carrier loop integrator, bits 23:0 sign-extended
   * - 0x100 + 4k
     - ``TAP[k]``
     - RW
     - 0x0
     - shadow tap k, k from 0 to ``EQ_TAPS`` - 1; real in bits 31:16, imaginary in bits
       15:0, each a 16-bit signed field of which the equalizer takes bits 11:0
       (1.0 is 0x400)
   * - 0x800 to 0xFFC
     - ``CAPTURE[n]``
     - RO
     - none
     - captured sample n, n from 0 to 511; I in bits 31:16 and Q in bits 15:0,
       sign-extended from 12 bits

``TAP[k]`` reads return the shadow value as written. Tap addresses at or above
``EQ_TAPS`` read zero and ignore writes.

A setting (``CONTROL`` and the registers from ``TIMING_STEP`` to
``CAPTURE_START``) acts in the datapath from the first sample slot that
begins three or more core cycles after the write is taken, that is, after the
``axi_clk`` edge that takes the later of its address and data. A slot that
begins one or two cycles after that edge may use the old value or the new
one.

The two lock flags are updated at the end of every block of 256 on-time
samples. ``fs_timing_lock`` changes six core cycles after the block's last
on-time sample reaches the capture point, and ``fs_carrier_lock`` two cycles
before it, so for two cycles the pair shows the new carrier flag beside the
old timing flag. In ``STATUS`` each flag changes one core cycle before its
port. ``CARRIER_LOCK`` is set when the mean eye opening ``c`` exceeds the
carrier threshold. ``TIMING_LOCK`` is set when the timing margin ``2c -
4|g|`` exceeds the timing threshold, where ``g`` is the mean signed Gardner
error of the block (the plan's ``lock_detect``). The timing threshold is
unsigned and the carrier threshold is signed, as in release 1.0. From release 1.1 the timing threshold bounds this margin from
below. In release 1.0 it bounded the mean Gardner error magnitude from
above. The register, its fields and its reset value (200) are unchanged, so
firmware that leaves the threshold at reset needs no change, but firmware
that wrote its own 1.0 timing threshold must write a margin instead.

Commands
~~~~~~~~

``TAP_LOAD`` copies every shadow tap into the equalizer. The copy is taken in
one core cycle, a few cycles after the write response, and ``TAP_LOAD_BUSY``
is high from the write until then. It works in both equalizer modes. In CMA
mode the adaptation continues from the loaded taps.

``CAPTURE_ARM`` starts a capture of 512 consecutive samples at the equalizer
input. The capture starts with the first sample whose index is at or after
``CAPTURE_START`` (modulo 2^32, within half the range), so an index already
passed starts it at once. A start exactly 2^31 ahead waits.
``CAPTURE_BUSY`` is high from the command until ``CAPTURE_DONE`` is set,
after the last sample is written, so a read at the end of a capture always
sees one of the two. ``CAPTURE_ARM`` while ``CAPTURE_BUSY`` is high is
ignored.

Requests that meet
~~~~~~~~~~~~~~~~~~

* Read and write of one register in the same cycle: the read returns the
  value from before the write.
* A sticky flag that is set in the same cycle as a write of 1 clears it stays
  set. A read returns the flags as they were before that cycle's set.
* Tap writes during a tap load: the load copies the shadow taps as they are
  in its copy cycle, which always follows the write response of the
  ``TAP_LOAD`` write. Firmware that writes taps while ``TAP_LOAD_BUSY`` is
  high gets either value for those taps.
* A tap load against CMA updates: ``TAP_LOAD``, and the switch from MMSE to
  CMA, discard every CMA update in flight. The first on-time output formed
  with the new taps gives the first update.
* A ``CAPTURE_START`` write while an armed capture waits moves its start.
* Capture writes against AXI reads of the capture window: the capture writes
  in the first cycle of each two-cycle sample slot and AXI reads use the
  second, so neither waits. A read of a word that the running capture has not
  written yet returns the old contents.
* Two commands in one write are both issued.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through two flops of its own clock. ``adc_rst_n`` and
``axi_aresetn`` act at their pins, and the core reset goes through the AXI
side (below). The converter FIFO's write side is released through two more
``adc_dclk`` flops. The converter FIFO takes its first sample at the fifth
rising edge of ``adc_dclk`` after ``adc_rst_n`` rises. After a core reset the
converter FIFO takes samples from the third rising edge of ``adc_dclk`` after
the core domain leaves reset. Registers that feed another clock domain or an
output port are cleared through their data input from the registered reset,
so their change is a timed path. With ``scan_mode`` high the synchronizers
are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what keeps running
   * - ``adc_rst_n``
     - FIFO write side, and the FIFO's contents (below)
     - datapath (it sees an empty FIFO and waits), AXI slave
   * - ``core_rst_n``
     - datapath, both FIFO sides, capture control, lock detectors, byte
       output (``fs_valid`` low), counters
     - AXI register bank, which keeps its contents
   * - ``axi_aresetn``
     - register bank to its reset values, the AXI slave, every handshake
       between the AXI and core domains from both sides
     - datapath, on the reset values of the registers

The core side of the converter FIFO sees the write side's reset only through
a two-flop ``core_clk`` synchronizer, and ``adc_rst_n`` reaches no
``core_clk`` register except that synchronizer's first stage. While the write
side is in reset, the core side holds the FIFO empty and discards what it
holds. A sample that landed before ``adc_rst_n`` fell can still be taken in
the two to three core cycles that the synchronizer takes to show the reset,
and none after that. So with ``adc_dclk`` stopped after a reset the datapath
sees an empty FIFO and waits.

The outputs show the following from the first edge of their clock after a
reset pin falls, until that reset is released. ``s_axi_bresp`` and
``s_axi_rresp`` always read OKAY, and ``scan_out`` carries no data in
functional use.

.. list-table::
   :header-rows: 1

   * - outputs
     - ``adc_rst_n`` low
     - ``core_rst_n`` low
     - ``axi_aresetn`` low
   * - ``fs_valid``, ``fs_data``
     - go on, and the bytes of samples that the datapath took before the
       reset still leave
     - go on until the core enters reset, then 0 from the next ``core_clk``
       edge
     - go on
   * - ``fs_timing_lock``, ``fs_carrier_lock``
     - keep their values until a block of 256 on-time samples ends
     - as ``fs_valid``
     - go on, judged against the reset thresholds at the next block end
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - go on
     - low from the third ``axi_clk`` edge, except to take the second half
       of a write whose first half was taken
     - low from the first ``axi_clk`` edge
   * - ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_rdata``
     - go on
     - answer a transfer already taken, and then stay low, with
       ``s_axi_rdata`` unchanged
     - low, and ``s_axi_rdata`` 0, from the first ``axi_clk`` edge

``core_rst_n`` is sampled on ``axi_clk`` and must stay low for at least two
``axi_clk`` periods. A shorter pulse may be ignored. A core reset is seen
first by the AXI side. Within three ``axi_clk`` edges of
``core_rst_n`` falling, the slave stops accepting transfers (ready low), two
for the synchronizer and one for the registered readies. An
accepted transfer into the core domain is completed first, and the core
domain is then held in reset until ``core_rst_n`` rises and the AXI side has
cleared its command toggles. The slave accepts transfers again only once the
core domain is out of reset. No transfer is accepted while the logic behind
it is in reset, and no command from before the reset is repeated after it.
The first access accepted after a core reset completes normally.

With no transfer in flight, the core enters reset at the fourth ``axi_clk``
edge after ``core_rst_n`` falls, one edge after the readies. For example, a
pin that falls 2 ns after an ``axi_clk`` edge leaves ``fs_valid``, ``fs_data``
and both lock flags as they were at the first eight ``core_clk`` edges and
clears them at the ninth. While the AXI domain is itself in reset, the core
follows its pin and the byte port and lock flags read 0 from the first
``core_clk`` edge.

After a core reset in MMSE mode the equalizer reloads the shadow taps through
its load path, so the datapath and the tap registers agree. After a core reset
in CMA mode the equalizer starts from a unit tap at the cursor.

An AXI reset does not disturb the datapath beyond the change of its settings
to their reset values. No AXI reset is ever seen by the core as a command.
The reset is released through two flops, so a transfer that is offered while
``axi_aresetn`` rises is accepted at the fifth rising edge of ``axi_clk``
after the release, and never earlier.
