Laoag-DP interface
==================

This note gives what is seen at the chip's ports and registers. The design and
its arithmetic are in *Laoag-DP design specification*; the signal processing
there is part of this interface, since the host records follow from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - core clock, 87.5 MHz (11.428 ns)
   * - ``rst_n``
     - in
     - async
     - chip reset, low active
   * - ``irq``
     - out
     - ``clk``
     - interrupt, high active: ``STATUS`` bits enabled in ``IRQ_EN``
   * - ``pcm_clk``
     - in
     - 
     - PCM bit clock, 2.048 MHz
   * - ``pcm_fs``
     - in
     - ``pcm_clk``
     - frame sync
   * - ``pcm_rx[1:0]``
     - in
     - ``pcm_clk``
     - receive direction of highways 0 and 1
   * - ``pcm_tx[1:0]``
     - in
     - ``pcm_clk``
     - transmit direction of highways 0 and 1 (the echo reference)
   * - ``spi_sck``
     - in
     - 
     - SPI clock, up to 10 MHz, idle low
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI select, low active
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, low while ``spi_cs_n`` is high
   * - ``host_clk``
     - out
     - 
     - ``clk`` divided by 4, forwarded with the host data
   * - ``host_data[7:0]``
     - out
     - ``host_clk``
     - record byte
   * - ``host_valid``
     - out
     - ``host_clk``
     - ``host_data`` holds a record byte
   * - ``host_sync``
     - out
     - ``host_clk``
     - first byte of a record
   * - ``test_mode``
     - in
     - static
     - test clocking and reset bypass, 0 in operation
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in operation
   * - ``scan_in[4:0]``
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[4:0]``
     - out
     - ``clk``
     - scan chain outputs

All outputs are low while ``rst_n`` is low.

Reset and start-up
------------------

``rst_n`` must be low for at least 4 ``clk`` cycles and 2 ``pcm_clk`` cycles, with
``spi_cs_n`` high. The first ``spi_cs_n`` fall may come 1 us after the release
of ``rst_n``, with ``spi_sck`` low from before the release. After a reset no call
is enabled, every law bit selects mu-law and the core waits for a frame sync.
The PCM port leaves reset at the second rising edge of ``pcm_clk`` after
``rst_n`` rises, so a frame sync sampled at that edge or earlier is not seen.
The first frame sync after ``rst_n`` or after a soft reset starts no core frame
and is not counted in ``STATUS``.

PCM highways
------------

Each highway carries 32 slots of 8 bits a frame, 256 bits at 2.048 MHz, MSB
first. Every PCM input changes within 200 ns after a rising edge of ``pcm_clk``
and is sampled at the next rising edge. ``pcm_fs`` is high for one bit time,
and is sampled high at the same edge as bit 7 of slot 0 of the frame. The port
counts bits from each sampled frame sync, so a frame sync out of place simply
starts a new frame. The frame it cuts short is still reported to the core and
processed, with the old samples of the slots it did not complete. A frame
that runs past 256 bits captures nothing after slot 31. Until the first frame sync after a reset of the ``pcm_clk``
domain, nothing is captured.

A slot's four codes (``pcm_rx[h]`` and ``pcm_tx[h]`` of both highways) are
complete at the edge that samples their bit 0. Slot ``s`` of highway ``h``
belongs to call ``2 * s + h``. Both codes are expanded by the call's law bit as
it is at the core's take-up and written: the transmit sample into the history
ring, the received sample into the call state, whether the call is enabled or
not.

The frame sync that starts PCM frame ``F + 1`` ends frame ``F``. It starts core
frame ``F``, which processes the samples captured in PCM frame ``F``. A call's
jobs and finishing in core frame ``F`` end before that call's samples of PCM
frame ``F + 1`` are written: the core holds a call's new samples until that
call's echo finishing in the running frame is done. Since calls are numbered
slot-major, this wait is short at every lane count.

Frame timing
~~~~~~~~~~~~

A core frame must end before the next frame sync reaches the core. Its length
in ``clk`` cycles, which ``LAST_FRAME_CYCLES`` gives, is exactly
``72 * rounds + 8 * active_calls + 100`` for a frame with an active call and 45
for a frame with none, where ``rounds`` follows from the job list
(*Laoag-DP design specification*, jobs and rounds). Each activation at the
frame end adds 9 cycles and a window access 4, and one more cycle comes when
both are in the same frame end. With all 64 calls active and an equalizer half
in each, a frame takes 9,828 cycles at two lanes, 6,804 at three and 5,220 at
four. The counts held in every frame of every testbench run at two, three and
four lanes (run ``pcm_probe``), whose frame ends had activations or a window
access but never both; the cycle for both is the sequencer's logic.

A frame sync reaches the core when the sequencer takes the PCM port's report
of the frame, and the port reports a frame only once its last sample pair
(calls 62 and 63) has been written. With that pair written, the sync reaches
the core 4 to 5 ``clk`` cycles after the ``pcm_clk`` edge that sampled it, or 6
if the synchronizer's first register resolves late. At 2.048 MHz that pair is
captured a bit (43 cycles) before the sync, and it is always written by then
when the core is idle or in step 4 (by the sequencer's logic). So every sync that finds the core idle or
in step 4 reaches it 4 to 6 cycles after its edge (4.0 to 5.0 in simulation,
run ``pcm_probe``). While the core runs its rounds, it may hold that pair for
its call's finishing, up to 96 cycles for each call in a frame that started on
time, and for a port cycle that no lane owns; a sync then reaches the core
later, under 300 cycles after its edge by the port's logic, and finds it busy.
In a frame that started late (below) the hold of each pair grows by the late
start.

A frame sync that reaches the core while it is busy skips that frame and sets
``STATUS.OVERRUN``. One that reaches it while it performs activations or a
window access between frames, at a frame end or at once while idle, waits for
that work and is not an overrun, up to the last cycle of that work. Only one
frame sync waits: a second one that reaches the core before the waiting frame
has started skips its frame and sets ``OVERRUN``.

The waiting frame starts late by the work that was left, 581 cycles after 64
activations and a window access at one frame end. It processes the same samples
and gives the same records as a frame that started on time. The pairs of the
next PCM frame that arrive while it waits are held, and once it runs, a call's
pair is held for the call's finishing up to 96 cycles more than the late start.
The pairs that wait stay in the port's queue of four slots. At 2.048 MHz a slot
comes every 342 cycles, and after the 581 cycles of one frame end at most two
slots are queued (by the cycle counts), so no slot is lost. The bench's
``close_sync`` run checks calls 0 and 1 across such frames at two, three and
four lanes (*Top-level testbench*, Late frames).

A bench may run
``pcm_clk`` faster than 2.048 MHz on three conditions, which suffice at every
lane count from 2 to 4: a bit lasts at least 6 ``clk`` cycles (``pcm_clk`` up
to 14.58 MHz at 87.5 MHz), each frame is longer than the core's frame, and each
call's new samples land after its echo finishing in the running frame. Any set
of calls that meets the last two may be active. The case generator checks the
last two, with a margin of 64 cycles on the third, but not the first: its
``bulk480`` case runs at 3.6 cycles a bit with one call.

Slots are lost for two causes. A pair that lands before its call's finishing
waits up to 96 cycles (more in a frame that started late), is then written
over the ``rx`` that the finishing has not yet read, and holds up the pairs
behind it. And in a round the port writes
a pair only in a cycle that no lane owns (*Laoag-DP design specification*,
History and sample access): at four lanes every history bank is owned up to
the round's pipeline tail, so the port writes at most three pairs, a slot and a
half, in a round of 72 cycles, which is one slot in 48 cycles or 6 cycles a
bit. Two and three lanes leave more cycles free. Where slots come faster than
either cause lets them out, the port's queue of four slots fills and drops
slots. A frame that lost a slot is not reported to the core (by the port's
logic): it is not processed and sets no status bit.

Run ``pcm_probe`` shows both. With call 63 alone (``bulk480``, one round at
four lanes, its samples landing after its finishing), four lanes drop slots at
2 cycles a bit (43.75 MHz) and lose half the frames, and drop none at 2.45
(35.7 MHz); two and three lanes drop none at either. A frame of more rounds
needs more cycles a bit at four lanes: the eight calls of ``lanes_any`` drop
slots there at 4 cycles a bit, where three lanes run the case clean, and none
at 5 and 6. With one call active (``eq_single``), whose samples come early in
the frame, the records differ from the model from 25 MHz (a 20 ns half period,
a frame of about 900 cycles) and slots are dropped from 38.5 MHz (13 ns, about
580 cycles), against a core frame of 252 cycles at two lanes (run
``mutants_pcm_probe``). At 2.048 MHz slots are 342 cycles apart and none of
this can happen.

SPI register port
-----------------

The port is an SPI mode 0 slave: ``spi_mosi`` is sampled on the rising edge of
``spi_sck`` and ``spi_miso`` changes on the falling edge. Bytes go MSB first.
``spi_cs_n`` falls while ``spi_sck`` is low, at least 50 ns before the first
rising edge, and rises at least 50 ns after the last falling edge. ``spi_cs_n``
must stay high for at least 200 ns between frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write frame, MOSI
     - Read frame, MOSI
     - MISO (both)
   * - 0
     - command: bit 7 = 0, bits 6:0 address
     - command: bit 7 = 1, bits 6:0 address
     - 0
   * - 1
     - data 31:24
     - turnaround, ignored
     - status byte
   * - 2 to 4
     - data 23:0
     - ignored
     - write: 0; read: data 31:8
   * - 5
     - ignored
     - ignored
     - write: 0; read: data 7:0

Status byte:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 7
     - ``CORE_READY``
     - the core logic was out of reset about two ``spi_sck`` periods before
       the command's last bit (the state is synchronized on ``spi_sck``)
   * - 6
     - ``LAST_REFUSED``
     - the previous access of this SPI port was refused or got no answer
   * - 5:0
     - 
     - 0

A write is issued at the rising edge that samples data bit 0 (the 40th). A read
is issued at the rising edge that samples the command's bit 0 (the 8th), and
its data is taken at the 16th rising edge. The core answers within 12 ``clk``
cycles, well inside the turnaround byte at 10 MHz. A frame cut short before
the 40th edge writes nothing. Bytes after byte 5 read as 0 and are ignored.

Refused accesses
~~~~~~~~~~~~~~~~

An access that arrives while the core logic is in soft reset, or is in flight
when a soft reset starts, is refused: a write does nothing, and a read returns
0. A read that has no answer by the 16th edge also returns 0. In both cases
``LAST_REFUSED`` is 1 in the next frame's status byte, and it is 0 again after
an access that was answered. The answer to a write is seen by the SPI side in
the next frame's first eight edges, so ``LAST_REFUSED`` after a write tells
whether that write was performed. A rising ``spi_cs_n`` cancels nothing that was
issued, and a request is answered exactly once. A frame cut before its issue
edge issues nothing and leaves ``LAST_REFUSED`` as it was; a read cut after its
issue edge is answered as usual, and ``LAST_REFUSED`` follows that answer.

Registers
---------

Registers are 32 bits. Unlisted addresses read 0 and ignore writes. Reserved
bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - R
     - 31:16 = 0x4C44, 15:8 = 0x01 (revision), 3:0 = ``LANES``
   * - 0x01
     - ``CTRL``
     - W
     - bit 0 ``SOFT_RESET``: writing 1 resets the core logic for 256 cycles;
       reads 0
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0 ``OVERRUN``, 1 ``HOST_OVERFLOW``, 2 ``CS_BUSY`` (R), 3 ``CS_DONE``;
       31:16 frame count (frames started, modulo 65536)
   * - 0x03
     - ``IRQ_EN``
     - RW
     - bits 0, 1, 3 enable the ``STATUS`` bits of the same number onto ``irq``
   * - 0x04
     - ``LAST_FRAME_CYCLES``
     - R
     - 15:0 cycles of the last frame
   * - 0x05
     - ``MAX_FRAME_CYCLES``
     - R, W
     - 15:0 largest frame since reset; any write clears it
   * - 0x06
     - ``CALL_EN_LO``
     - RW
     - enable of calls 0 to 31
   * - 0x07
     - ``CALL_EN_HI``
     - RW
     - enable of calls 32 to 63
   * - 0x08
     - ``LAW_LO``
     - RW
     - law of calls 0 to 31: 1 A-law, 0 mu-law
   * - 0x09
     - ``LAW_HI``
     - RW
     - law of calls 32 to 63
   * - 0x0A
     - ``CS_CTRL``
     - RW
     - 5:0 call, 8:6 word, 16 ``WRITE``; a write queues a window access
   * - 0x0B
     - ``CS_DATA_LO``
     - RW
     - writes: window write data 31:0; reads: window read data 31:0
   * - 0x0C
     - ``CS_DATA_HI``
     - RW
     - writes: window write data 63:32; reads: window read data 63:32

``STATUS`` bits 0, 1 and 3 are sticky and cleared by writing 1. ``OVERRUN``
is set when a frame is skipped, ``HOST_OVERFLOW`` when a record was dropped
because the host FIFO was full. A soft reset resets every register of the core
logic, so after it the calls are disabled, the laws are mu-law and ``IRQ_EN`` is
0.

Call enables
~~~~~~~~~~~~

A call whose enable bit goes from 0 to 1 by a write to ``CALL_EN_LO`` or
``CALL_EN_HI`` is activated at the end of the current frame, or at once if the core is idle, and is active from
the next frame start. Activation clears its state (*Laoag-DP design
specification*, start values) but not its host fields, which neither reset
nor activation sets. The memory holds no defined value at power-up, so the
host must write words 0 and 1 of a call through the window before its first
enable. A call disabled by a write is left out of the
next frame's job list. A call disabled and enabled again before a frame start
is activated again. A call enabled and disabled again before the current
frame's tail ends is not activated, and its state is left as it was.

Call-state window
~~~~~~~~~~~~~~~~~

The window reaches word ``word`` of call ``call`` in the call state.

1. For a write, write ``CS_DATA_LO`` and ``CS_DATA_HI`` first.
2. Write ``CS_CTRL``. This queues the access and sets ``CS_BUSY``, and clears
   ``CS_DONE``.
3. The access is performed at the end of the current frame, after the tail and
   activations, or at once if the core is idle. ``CS_BUSY`` then clears and
   ``CS_DONE`` sets.
4. For a read, read ``CS_DATA_LO`` and ``CS_DATA_HI`` once ``CS_DONE`` is set.
   After a write access, they hold no defined value until the next read access
   is done.

A write changes only the host fields of words 0 and 1, and takes effect from
the next frame start. A write to another word changes nothing. A read returns
the word as of the last frame end, except ``rx``, which is the newest received
sample at the time of the access. A ``CS_CTRL`` write while ``CS_BUSY`` is set
replaces the queued access. An access can wait up to one frame, 125 us.

Host port
---------

``host_clk`` is ``clk`` divided by 4, with a 50% duty cycle. It runs from the
release of ``rst_n``, through soft resets. Every host output changes one ``clk``
cycle after ``host_clk`` rises, so at the package pins it is valid at most 20 ns
and held at least 2 ns after the rising edge of ``host_clk``, at which the DSP
samples it.

A record is six bytes, sent on six consecutive ``host_clk`` cycles with
``host_valid`` high and ``host_sync`` high on the first byte. ``host_valid`` is
low for at least one ``host_clk`` cycle between records, and ``host_data``
holds its last byte then, until a soft reset sets it to 0.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 first symbol after activation, bit 6 slicer clip, 5:0 call
   * - 1, 2
     - soft symbol real part, 15:8 then 7:0
   * - 3, 4
     - soft symbol imaginary part, 15:8 then 7:0
   * - 5
     - 7:4 real decision index, 3:0 imaginary decision index (4-bit two's
       complement)

Records leave in the order in which their symbols finish, which is call order
within a frame. The FIFO holds four records. A record that finds it full is
dropped and sets ``HOST_OVERFLOW``. A soft reset drops the record in progress
and empties the FIFO: on its next enable cycle (one ``clk`` cycle after
``host_clk`` rises) ``host_valid`` falls and ``host_data`` goes to 0. The next
record starts with ``host_sync``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI window write and a stage's write to the same call-state word
     - The window access is held until the frame's end, so a stage never
       meets it. The write's host fields take effect from the next frame
       start, and the stages own the other fields.
   * - SPI window read during a frame
     - performed after the frame's end: the state as of the last frame end
   * - SPI access during a soft reset
     - refused, as above
   * - Two SPI frames in a row
     - served in order; each request is answered exactly once
   * - ``CALL_EN`` and ``LAW`` writes against the PCM port
     - a slot takes the law bit as it is when the core takes the slot up
   * - A new transmit sample against the far job of its call
     - the far job of core frame ``F`` ends before the sample of PCM frame
       ``F + 1`` arrives, so it reads the ring of PCM frame ``F``
   * - A new received sample against the call's echo finishing
     - the core holds the sample of PCM frame ``F + 1`` until finishing of core
       frame ``F`` has read ``rx``
   * - Delay-line writes against eq jobs
     - T/2 samples are written only in the frame tail, after the last round
   * - A write of 1 to a ``STATUS`` bit in the cycle in which ``OVERRUN``,
       ``HOST_OVERFLOW`` or ``CS_DONE`` is set
     - the event wins: the bit stays set
   * - Frame sync while the core is busy
     - the frame is skipped and ``OVERRUN`` set; the samples are still written
   * - ``CTRL.SOFT_RESET`` write
     - acknowledged, then the core logic resets; every access that arrives in the
       next 256 cycles is refused
