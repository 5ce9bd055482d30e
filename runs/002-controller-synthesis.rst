Controller first synthesis
==========================

The first complete ``replay_ctrl`` passed its own harness at full rate, but synthesis at
0.980 ns estimated a worst path of about 2.2 ns and about 54,000 cells, against a planned
19,000 and the specification's ceiling of 38,000.

The long chains ran from the read sequencer's frame selection through the window compare
and the chase request into the link write queues, from the ACK pick through the
descriptor lookup into a write buffer's clock-gate enable, and from the bank choice into
the chain append and new-frame state. Most of the area came from eight copies of the
acknowledge loop and from the sequencer, which held 2,080 flops with a three-frame length
cache for each class.

The RTL is being restructured: registered splices and descriptor writes, forwarding
moved to the SRAM access cycle, and the chase decoupled from the read decision. Run 4
shows the state part of the way through.
