===============================
Lumajang-HTE protocol models
===============================

1 Models
========

The credit and class protocol of the engine and its ingress pipeline are
checked in two Murphi models with the Rumur model checker. Both explore
every reachable state at reduced sizes, treat any message that a state does
not expect as an error, and check ownership of credits, order, the joining
of straddled headers and freedom from deadlock. The models are listed in
the table below.

=====================  ========================================================
File                   Content
=====================  ========================================================
model/hte_messages.m   Port controller, link, both class halves, egress with
                       its credit counters, ingress credit grants and credit
                       returns, one message per step
model/hte_pipeline.m   Ingress register, framing, parse stage with a pending
                       first half per class, lane cycles with second passes
                       and table accesses, buffer write, egress and credits,
                       one clk_core cycle per step
=====================  ========================================================

In both models the port controller sends a flit of a class only while it
holds a credit of that class and continues a header whose first half ends a
flit in the next flit of the same class, with any number of flits of the
other class in between. The response egress is either stalled for ever from
reset or free for ever, and both cases are explored. A framing fault
replaces one sector index by a wrong value (pipeline) or breaks one flit
(messages).

2 Sizes
=======

The sizes are the smallest at which requests collide. They are compared with
the design in the table below.

==========================  ==========  ==============  ==============
Quantity                    Design      Message model   Pipeline model
==========================  ==========  ==============  ==============
Flits per class half        8           2               2
Sectors per flit            4           whole flit      2
Egress credits per class    up to 63    2               1
Flits on the link           any         2               1 sector
Framing faults per run      any         1               1
Header identities           any         4               2 per class
==========================  ==========  ==============  ==============

A sector of the pipeline model carries only what the pipeline acts on: a
second half in slot 0, a first half in its last slot, and its lookup count
as none, within the lanes, or more than the lanes hold. The last case takes
a second pass and stands for a sector with more than ``LANES`` lookups, so
the model covers a build with ``LANES`` below 4 as well. The parse stage
stands for the parse and extract stages, and the stages after extract,
which never stall, are left out as a fixed delay.

3 Properties
============

Every property below is checked in every reachable state or, for the
liveness properties, from every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12 12

   * - Property
     - Kind
     - Messages
     - Pipeline
   * - Ingress credits held by the controller, queued grants and flits in the engine add up to the half size
     - invariant
     - yes
     - yes
   * - No in_credit pulse beyond the controller's count, and no credit for a flit never sent
     - error
     - yes
     - yes
   * - No flit arrives at a full half
     - error
     - yes
     - yes
   * - Egress credits add up, none before crd_ready, and no counter overflow
     - invariant
     - yes
     - yes
   * - Flits of a class leave in arrival order, none lost or repeated
     - error
     - yes
     - no
   * - Halves of two different headers are never joined
     - error
     - yes
     - yes
   * - Only the newest flit of a class waits for its join
     - invariant
     - yes
     - no
   * - A table access reaches a lane cycle within 4 cycles of being raised
     - invariant
     - no
     - yes
   * - Request credits all come home, also with response egress stalled
     - liveness
     - yes
     - yes
   * - Response credits all come home unless response egress is stalled
     - liveness
     - yes
     - yes
   * - No state without progress
     - deadlock
     - yes
     - yes

Each model also states cover properties for the cases that must be reached,
for example a second pass with a table access waiting, first halves
pending in both classes, a flit waiting for the verdict of the next flit,
and a full stalled response half beside request traffic. A cover that is
never reached fails the run.

4 Results
=========

Both models were run with 4 threads, and the results are given in the
table below.

==============  ===========  ============  =========  =======
Model           States       Rules fired   Run time   Result
==============  ===========  ============  =========  =======
hte_messages    1,292,840    5,352,324     28 s       pass
hte_pipeline    3,113,284    16,307,960    146 s      pass
==============  ===========  ============  =========  =======

``make model`` also builds each variant below, in which one rule is
broken, and requires it to stop on the stated error. This shows that each
check can fail.

========================  ==============================  ==============================
Variant                   Broken rule                     Error
========================  ==============================  ==============================
messages_no_cancel        a broken flit leaves the        halves of two different
                          pending first half in place     headers joined
messages_one_flit         one flit per class half         deadlock
pipeline_index_framing    sector position taken from the  buffered flit that
                          index (section 5.1)             holds no credit
pipeline_gap_refill       ingress register refills while  table access misses its lane
                          the parse stage holds           cycle bound
pipeline_no_cancel        a dropped flit leaves the       halves of two different
                          pending first half in place     headers joined
========================  ==============================  ==============================

Each counterexample is written as a testbench input sequence in
tests/cases/ (model_index_restart.txt, model_index_skip.txt,
model_access_gap.txt and model_join_after_drop.txt).

5 Findings
==========

5.1 Sector position
-------------------

With the framing rule of the Lumajang-HTE port interface, section 9.1, a
sector 1 to 3 that carries index 0 aborts its flit with one credit and then
starts a new flit. That flit holds a buffer entry for which no credit was
spent, and its own abort returns a second credit for the one flit that was
sent (model_index_restart). The exception for runs that begin with an
abort does not cover this case.

The pipeline model therefore counts the sector position from reset. Sectors
are never lost or repeated on the valid/ready stream, and the port
controller shares rst_core_n, so the count always matches the sender. A
flit whose four indices are not 0, 1, 2 and 3 is discarded as a whole.
Its stored sectors are rewound, its later sectors are dropped, every one
of its sectors is counted in DROP_FRAMING, its class's pending first half
is cancelled, and it returns exactly one credit at its fourth sector. An
index 0 inside a flit then never starts a flit. Note that a sender that
lost or added a sector would be misframed until the next reset, whereas
the index rule resynchronizes at the cost of a wrong credit count.

5.2 Cycle for a table access
----------------------------

A table access needs one lane cycle with no lookup. If the parse stage
holds a sector for a second pass and the ingress register is allowed to
refill meanwhile, the cycle made for the access is filled and the access
waits for as long as traffic continues (model_access_gap). In the model,
in_ready stays low during a hold whether or not the ingress register is
full, and the cycle for an access is never one in which in_ready is low
for a hold. The access then reaches the lanes within 4 cycles of being
raised. With ``LANES`` at 4 no sector takes a second pass, so the rule
matters only for a smaller build.

5.3 Half size
-------------

A flit whose last slot holds a first half waits for the next flit of its
class, which needs a credit of its own. With one flit per half the port
deadlocks (variant messages_one_flit), and with two or more it does not.
The design has eight.

5.4 Pending first half after a drop
-----------------------------------

Cancelling the pending first half of a class whenever a sector of that
class is dropped or aborted is necessary. Without it the second half that
follows a dropped flit is joined with the first half of another header
(model_join_after_drop). With it no join of two headers is reachable, and a
stalled response class with a pending first half never holds back
requests.

6 Modelling choices
===================

The following choices were made where the specification leaves a detail
open or where the model has to abstract.

* The class bit and the slot types are taken as received without fault.
  With two sectors per flit a flipped class bit cannot be told from a
  class change, so class faults are left out.
* A second half without its first half takes a lane, as a header whose
  valid bit is clear does.
* The orphan first half resolves its waiting flit as soon as the next
  sector of its class starts without a second half.
* A table access can be raised in any cycle, and a new one follows as
  soon as the last one has taken its lane cycle.
* Credit returns arrive between clock steps and may arrive more than once
  in one cycle, which covers every timing the port controller can use.
* A flit leaves egress in one step. Its four sectors on out_data are not
  modelled.

7 Left out
==========

The models leave out the data and CRC values, the table contents and the
check results, the sideband flags as values, the counters, the resets,
the AXI4-Lite path and the clock crossing, and a flit dropped because its
half is full, which is an error in both models because the port controller
always holds a credit. The ordering of a table write against lookups is
enforced by construction, since the model has one table per lane cycle.
The model checks that a lane cycle for the access always comes, which is
what that ordering relies on.

8 Running
=========

``make model`` installs the Debian package rumur if it is missing, turns
each model into C, compiles it with ``cc -O2 -mcx16`` and runs it with 4
threads and a time limit of 300 s. It then runs the variants of section 4.
The target fails if a model reports an error, runs past the limit or
cannot be built, or if a variant does not stop on its error. The outputs
are in build/model/. The target is not part of CI.
