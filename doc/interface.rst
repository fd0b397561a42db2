Interface
=========

Ports
-----

========================= ===== ===== ======= =====================================================
Port                      Dir   Clock Edge    Function
========================= ===== ===== ======= =====================================================
``s_ref_tvalid``          in    clk   west    reference sample valid
``s_ref_tdata[15:0]``     in    clk   west    reference I in 7:0, Q in 15:8, two's complement
``s_res_tvalid``          in    clk   west    residual sample valid
``s_res_tdata[31:0]``     in    clk   west    residual I in 9:0, Q in 25:16, two's complement; 15:10 and 31:26 unread
``tap_i[111:0]``          out   clk   east    I code of tap k in bits 7k+6:7k
``tap_q[111:0]``          out   clk   east    Q code of tap k in bits 7k+6:7k
``psel``                  in    pclk  south   APB select
``penable``               in    pclk  south   APB enable
``pwrite``                in    pclk  south   APB write
``paddr[11:0]``           in    pclk  south   APB byte address
``pwdata[31:0]``          in    pclk  south   APB write data
``prdata[31:0]``          out   pclk  south   APB read data
``pready``                out   pclk  south   APB ready
``pslverr``               out   pclk  south   APB error
``clk``                   in          south   compute clock
``rst_n``                 in          south   compute reset, active low, asynchronous
``pclk``                  in          south   APB clock
``presetn``               in          south   APB reset, active low, asynchronous
``scan_en``               in          south   scan shift enable
``scan_in[7:0]``          in          south   scan chain inputs
``scan_out[7:0]``         out         south   scan chain outputs, low in the RTL
========================= ===== ===== ======= =====================================================

The residual bits 15:10 and 31:26 carry the sign extension of the ADC back
end's 16-bit containers and are not read. Neither stream has TREADY. A sample
is taken in every cycle in which its valid is high and the compute domain is
out of reset. Samples presented while ``rst_n`` or the compute reset
synchroniser is asserted are dropped.

The tap codes are 7-bit two's complement, from -63 to +63, and reset to 0.
They change only at the clk edge that ends an update (cycle C7). Code -64
(``1000000``) is never driven from release 1.2, so a tap's sign and magnitude
always fit its DAC latch. Release 1.1 drove -64 when a code was stepped down
to the rail, and a ``CODE[k]`` read then gave 0xC0 in that byte.

APB
---

The register file follows APB (AMBA 3) without ``pprot`` and ``pstrb``.
``paddr[1:0]`` must be 0. Accesses to registers held in the APB domain
complete with no wait state. Accesses that need the compute domain are a
commit and reads of gradients and codes. A gradient or code read holds
``pready`` low until its handshake with the compute domain completes, and a
``COMMIT`` write completes at once (see Commit). While the APB domain is in
reset, ``pready``, ``pslverr`` and ``prdata`` are 0, so no transfer
completes.

An access completes with ``pslverr`` set, and changes nothing, when:

* the address is not in the map below or ``paddr[1:0]`` is not 0,
* it writes a read-only register,
* it writes ``WINDOW`` with a value outside 256 to 4,096 (the whole 32-bit
  word is compared),
* it needs the compute domain while that domain is in reset, as seen by the
  APB domain (``STATUS.CORE_RESET``), or its handshake is cut by a compute
  reset.

An access refused when it is judged completes with no wait state, also while
a commit is in flight.

An access is judged at the ``pclk`` edge that ends its setup phase, against
the state before that edge, and its response follows in the access phase.
Reserved bits read as 0 and ignore writes.

Registers
---------

=========== ============= ====== ================ ==============================================================
Offset      Name          Access Reset            Fields
=========== ============= ====== ================ ==============================================================
0x000       ``HWCFG``     RO     see fields       7:0 ``NUM_LANES``, 15:8 ``BANKS``
0x004       ``CTRL``      RW     0x1              0 ``FREEZE``
0x008       ``STATUS``    RO     0x0              0 ``CONFIG_VALID``, 1 ``FROZEN``, 2 ``MISMATCH``, 3 ``COMMIT_BUSY``, 4 ``CORE_RESET``
0x00C       ``COMMIT``    WO     --               0 ``GO``: writing 1 commits the staging set; reads return 0
0x010       ``WINDOW``    RW     1024             12:0 window length in valid residual samples, 256 to 4,096
0x014       ``HOLDOFF``   RW     64               7:0 hold-off in clk cycles
0x018       ``STEP``      RW     1                2:0 code step
0x01C       ``DEADBAND``  RW     0                27:0 deadband
0x020       ``DITHER``    RW     0                3:0 ``SHIFT``, 8 ``EN``
0x040+4k    ``DELAY[k]``  RW     0                5:0 delay of tap k in reference samples, k = 0 to 15
0x100+8k    ``GRAD_I[k]`` RO     0                31:0 I sum of tap k's last window
0x104+8k    ``GRAD_Q[k]`` RO     0                31:0 Q sum of tap k's last window
0x180+4k    ``CODE[k]``   RO     0                7:0 I code, 15:8 Q code of tap k, each sign-extended to 8 bits
=========== ============= ====== ================ ==============================================================

``WINDOW`` to ``DELAY[k]`` are staging registers. Reading them returns the
staged value, which may not have been committed.

``STATUS`` bits:

* ``CONFIG_VALID``: a commit has been taken since the last compute reset.
* ``FROZEN``: the sequencer is in the frozen state.
* ``MISMATCH``: sticky, set in any cycle in which exactly one of the two
  stream valids is registered. A commit or a compute reset clears it, and a
  mismatch in the cycle of the commit's copy is not kept.
* ``COMMIT_BUSY``: a commit handshake is in flight.
* ``CORE_RESET``: the APB domain sees the compute domain in reset.

The first three come from the compute domain through two-flop synchronisers
and lag it by two to three ``pclk`` edges.

Commit
------

Writing ``COMMIT.GO`` raises a request to the compute domain, which copies the
staging set into its pending set and acknowledges. The request and
acknowledge follow a four-phase handshake of levels: request high, acknowledge
high, request low, acknowledge low. The write itself completes at once.

* A write to a staging register or to ``COMMIT`` while a commit is in flight
  (``COMMIT_BUSY``) waits with ``pready`` low until the handshake has
  completed. So no staging register changes while the request or acknowledge
  is high. After a reset that cut a commit, they also wait until its
  acknowledge has fallen, although ``COMMIT_BUSY`` reads 0. A commit written
  during a commit is a second, full commit.
* Two commits written back to back both take effect, in order. The second
  waits for the first to complete.
* A commit written while the compute domain is in reset completes with
  ``pslverr`` and is not taken. A ``COMMIT`` write still waiting when
  ``CORE_RESET`` is set completes with ``pslverr`` and is not taken. A
  commit judged at the edge at which ``CORE_RESET`` is set completes without
  error, and the reset cancels its request. Like any compute reset, that
  leaves ``CONFIG_VALID`` clear until the next commit.
* A compute reset that cuts a commit handshake cancels it: the request drops
  as soon as ``rst_n`` falls, and ``COMMIT_BUSY`` reads 0 from the edge at
  which ``CORE_RESET`` is set. After the reset the compute
  domain acts on a request only once it has seen the request low through its
  synchroniser, so a cancelled request is never taken late. Whether the copy
  happened before the reset does not matter, because the reset clears
  ``CONFIG_VALID`` and adaptation stays stopped until the next commit.
* An APB reset that cuts a commit handshake drops the request. If the compute
  domain had already seen the request, it completes the copy from the
  unchanged staging set (the staging registers reset two ``pclk`` cycles
  later). Otherwise the commit is lost. In both cases the configuration taken
  is one that software committed.

The request rises at the ``pclk`` edge that completes the ``COMMIT`` write.
With no delays in simulation and no coincident edges, a commit whose request
rises at ``pclk`` edge ``t`` is pending in the compute domain from the third
clk edge after ``t``: the synchroniser takes it at the first and second, and
the copy is made at the third. A window whose first sample is registered at
that third edge or later uses the new set.

Freeze
------

``CTRL.FREEZE`` changes at the ``pclk`` edge that completes the write, and
crosses on its own two-flop synchroniser. With no delays and no coincident
edges, a write of ``FREEZE`` at ``pclk`` edge ``t`` is seen by
the sequencer (``freeze_s``) in the cycle that starts at the second clk edge
after ``t``. Its effect is described in the specification under Freeze.

Gradient and code reads
-----------------------

Reads of ``GRAD_I``, ``GRAD_Q`` and ``CODE`` use a second four-phase handshake.
The APB domain latches the tap and raises its request. The compute domain
loads a 64-bit read register from the gradient bank (both sums of the tap) or
from the tap codes, and acknowledges. The APB domain copies the read register
into its 64-bit holding register, completes the access and drops its request.
``pready`` stays low from the start of the access until then.

* A gradient read returns 0 until the bank of its tap has been captured after
  the last compute reset.
* A read of ``GRAD_I[k]`` loads both sums of tap k into the holding register
  and marks the pair held for tap k.
* A read of ``GRAD_Q[k]`` while the pair of tap k is held returns the held Q
  sum with no handshake and releases the pair. Otherwise it makes its own
  handshake and returns the Q sum then in the bank. Reading I then Q
  therefore returns one window's pair, even if the bank is captured between
  the two reads.
* Any other read that makes a handshake releases a held pair.
* A compute reset, as seen by the APB domain, releases a held pair. A read
  completes with ``pslverr`` and data 0 if it is judged while ``CORE_RESET``
  is set, or if the reset cuts its handshake before the holding register is
  loaded, which is when ``CORE_RESET`` is set at the judging edge or a later
  one before the edge that raises ``pready``. A read whose ``pready`` rises at
  the edge at which ``CORE_RESET`` is set completes normally with its data,
  and the reset then releases any pair that it marked held.
* An APB reset releases the held pair and drops the request. The compute
  domain drops its acknowledge when it sees the request low. A read after the
  APB reset waits until the acknowledge is seen low.

A read that makes its handshake while the bank is being captured returns the
sums of either the window before the capture or the one after it, and both
halves of the pair always come from the same window.

Reset and first access
----------------------

=============================== ========================================================================
Case                            Outcome
=============================== ========================================================================
Any access in the first pclk    completes normally; ``CTRL`` reads 1, staging registers their reset
cycle after an APB reset ends   values; a read that makes a handshake waits for the acknowledge low
Read or commit in the first     completes with ``pslverr`` while ``STATUS.CORE_RESET`` is still 1
pclk cycles after a compute     (two pclk edges after ``rst_n`` rises), then normally; gradient reads
reset ends                      return 0
First clk cycle after a         valid stream samples are taken; no window starts until a commit and 64
compute reset ends              reference samples
=============================== ========================================================================
