Protocol models
===============

Two rumur models check the cache's protocols at the smallest size at which
requests collide. ``make model`` runs each as written, then once with a
fault put in by sed, which it must catch. Both run in well under a second.

================= ============================================== ======== ==================================================
Model             Size                                           States   Fault put in, and what caught it
================= ============================================== ======== ==================================================
north_port        one slice entry, two flows that share it,      472      flush ends once its write-backs are sent:
                  three versions of state, channels of four               "a reset after a flush lost committed state"
lookup_pipeline   three flows on one set of two ways, in-flight  11,389   no flow rule: "a fragment took stale state"
                  list of three, completion queue of two,
                  five fragments an episode
================= ============================================== ======== ==================================================

The north-port model checks that every fill returns the newest state of its
flow, that each answer is one the slice expects, and that after a flush that
has ended a core reset (which empties the store's queues too) loses nothing.
The pipeline model checks that the sequencer's state for each fragment, from
its own bypass or from the banks, counts every earlier fragment of that flow,
that state writes land in order in a way that still holds their flow, and
that no held way is chosen as a victim; a miss with every way held waits.
rumur's deadlock check found no stuck state in either.

What they leave out: data, keys and the cipher; errors on the north port;
resets in the pipeline model; the timing of the single-ported banks (a
state write and a lookup are separate steps); and ways held from issue
rather than from acceptance, which was not run as a variant. What the models
led to is in the specification: a flush ends only when every write-back is
answered, and the flow rule holds a lookup whose flow has a state write
pending unless it is the flow just ahead.
