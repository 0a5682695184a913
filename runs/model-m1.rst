Protocol models (M1, M2)
========================

``make model`` with rumur, 4 threads.

M1 checked the link rules as first written. It failed liveness: an initiator took the far end's reset slots as its
run, went up while the far end was still in reset, and then neither end left its state. The pipeline model also
found the empty-slot rule and a running replay claiming the same slot, and a delivery queue commit one cycle late
without the extra register. The rules were changed (run of 32 before the first flit in up, empty slot keeps its
place inside a replay) and the models passed.

M2 extended the message model to loss bursts of any length and to the limits that the RTL had added. With a settle
window of 24 slots in up, it found two sessions delivered together after a short far reset and a loss burst::

   Assertion failed: model/link_messages.m:325.5-73: flits of two sessions delivered together

The settle window was removed from the RTL and the specification. The run after that::

   model: build/model/link_messages.verifier
   	7118348 states, 50058612 rules fired in 238s.
   model: build/model/replay_pipeline.verifier
   	89324 states, 447981 rules fired in 1s.

Without the settle window the RTL's two-end loop bench still passes, but with more link resets at long round trips,
and it livelocks for a round trip of about 12 slots or more with a 30-slot loss. The specification states a round
trip below 8 slots as the premise of the link rules; this remains a weakness of the rules.

Left out: payload in one direction only, no clock-compensation slots in the message model, thresholds scaled down.
