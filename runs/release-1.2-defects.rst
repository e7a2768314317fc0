Defects of release 1.2 and their mends
======================================

Three defects of release 1.2 (commit 58c764a) were found by tests at the ports against the
interface document and the integration notes. Each needed an RTL change, so the design was
laid out again from the mended RTL (record ``mended-rtl``) instead of patched on the routed
database. Each defect has a test in the project's testbench that fails on the RTL before the
mend (commit 7120bd3, the release 1.2 sources folded into ``rtl/``) and passes after it
(commit 483da14, bench of 07f2aa4).

BIST request did not stop new chunks
------------------------------------

The sequencer left IDLE for its first 1,023-cycle settle window when the synchronized run
request arrived, but raised its request to chunk control only when that window had ended.
Chunk control closes ``lookup_open`` on that request alone, so chunks offered up to about
1,025 ``clk`` cycles after Update-DR were still accepted. The run then waited for them, so data
and the BIST result stayed right.

The sequencer now raises its request in the cycle in which it takes the synchronized run
request, in IDLE, in the settle window after a core reset and in the settle window that ends a
run (not while it waits for the grant to fall, where chunk control must first see the request
low). The request is the OR of the registered request and the take, so chunk control sees it
one cycle earlier, and it never falls before the release. Chunk control also keeps the input
closed while the sequencer is busy, so no chunk starts before done is reported. An abort in the
first settle window now waits for the core's grant, which the request already asks for, and
the core clears its macros as after any abort.

``bist_abort`` offers a chunk 0, 2, 100, 500 and 1,000 ``clk`` edges after the falling ``tck``
edge of Update-DR, behind a chunk in flight, and after a request cleared in the first settle
window. Before the mend::

    ERROR offered_2_after_request: first beat of a chunk accepted on clk edge 4 after Update-DR
      set the BIST request (bound 3), 21816 ns before a capture that still read done 0

After it, the chunk offered at once starts on the third edge and the later ones once done
shows, 22,588 edges after the request.

Power-up capture of a configuration that was never sent
-------------------------------------------------------

``config_request`` is cleared only at a ``pclk`` edge by the APB side's synchronous reset, and
the transfer registers, the request's synchronizer and the acknowledge have no reset. With
``rst_n`` released after four ``clk`` edges and before the first ``pclk`` edge, a start state
with the request level set let the core capture the transfer registers as soon as its reset
ended. In the failing case it took node limit 7, edge limit 9 and enable 1, and with ``FREEZE``
= 1 in the transfer register it stopped its counters.

The core now brings the APB side's reset (the reset synchronizer's output) into its clock
domain through a two-flop synchronizer and answers no request while it sees that reset. The
reset's first ``pclk`` edge clears a request level left from before it, and the reset lasts at
least four ``pclk`` cycles, so a request that the core sees afterwards was raised by the APB
side with the transfer registers loaded. A reset of the core alone is not changed: a transfer
in flight is taken or replaced by the reload.

The other levels of both handshakes were checked for the same pattern. The acknowledges clear
when the request falls, which the APB side's own reset causes before that reset ends, so the
APB side never acts on a stale acknowledge. The reload request and a snapshot request seen too
early can only cause a transfer of the APB registers' current values, or a snapshot of the
core's current status, which the APB side copies only on its own request.

``resets`` repeats the power-up with a transfer request that the APB side never sent, made at
the ports (limits 7 and 9 written, ``rst_n`` asserted so that the reload raises a request,
``pclk`` stopped before ``preset_n`` asserts), for ``FREEZE`` 0 and 1, with ``preset_n`` held
2 us and at its minimum. Before the mend::

    ERROR chunk powerup_long_preset_freeze_1: node map status 03009007, expected 0000c018
      (nodes 24 edges 12 node-over 0 edge-over 0)
    ERROR powerup_long_preset_freeze_1: s_edge_tready rose 267.8 ns after the resets, before
      the configuration sent after preset_n rose could reach the core (2012.0 ns)
    ERROR powerup_short_preset_freeze_1: PERF_BANK_BUSY 3640, expected 4144

After it, ``s_edge_tready`` rises 2,025.8 ns after the resets in the long case, and the chunk,
the limits and ``PERF_BANK_BUSY`` (2,048 for the reset sweep, 48 for the chunk, 2,048 for its
sweep) are right in all four cases. The case with ``FREEZE`` 0 and ``preset_n`` at its minimum
cannot show the defect and passed before the mend too.

BIST status torn after a core reset
-----------------------------------

The core reset cleared done and pass on one edge, and after a reset with the request held the
sequencer raised done and aborted on one edge. Each status bit crosses to ``tck`` on its own
synchronizer, so a capture could read done 1 with pass 0 and no fail flag. Every other path
keeps the results 1,023 cycles clear of a change of done.

The reset now clears busy and done at once and leaves pass, aborted and the fail flags alone.
The sequencer then waits one settle window, clears them, and for a request held through the
reset sets aborted and waits a second window before done. The same order now holds for an
abort in the first settle window, which used to set aborted at once after done had fallen.

``mbist`` resets the core after a passing run and during a run with the request held, and a
monitor judges every pair of captures closer than 1,023 cycles that straddles a change of
done. Before the mend::

    ERROR MBIST_STATUS read busy 0 done 1 pass 1 aborted 0 ..., then busy 0 done 0 pass 0
      aborted 0 ... 920 ns later: the results changed within 1023 cycles of done
    ERROR rst_n in a run: no capture read aborted before done rose after rst_n

After it: ``rst_n in a run: BIST status in order across rst_n, final busy 0 done 1 pass 0
aborted 1``.

What the tests do not cover
---------------------------

- A zero-delay simulation cannot split the status bits. The monitor judges pairs of captures
  that straddle a change of done, so it always catches a same-cycle change but only sometimes a
  settle window that is too short.
- In the runs of seed 1 every ``tck`` edge falls on a ``clk`` rising edge. The closing bound of
  three edges holds either way, but the case in which the edges do not line up is not run.
- On gate netlists the power-up case was run on the synthesized netlist from three random
  start states and from all ones; the final netlist runs it in the sign-off run's gate-level
  simulation.
