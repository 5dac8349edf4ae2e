place-2: buffer pointers across the die
=======================================

With the result path registered, the worst paths started at the band and template buffer pointers.

::

   setup WNS -48.7 ps, TNS -5170 ps at SS (period 842 ps)
   u_front_end1.buffer_reg -> u_sequencer.g_list[1].u_search.in_flight[3]_reg   -48.7
   u_front_end1.buffer_reg -> u_front_end1.queue_x[0][2]_reg                    -45.6
   sad_template_buffer_reg -> u_sad.difference[1][37]_reg                       -40.9

The writer's read pointer of list 1 drives the band status select, the front end's memory selects and the
sequencer's start logic. Its first 190 ps were spent in buffers that spread it over the die before the start
decision and the candidate queue. The template builder's read pointer drove the 256-bit select of the template
word in the SAD array in the same way.

The sequencer now decides from registered copies of the band and template status. A release reaches the copies
at least one cycle before the next block can be taken, so they never show a stale buffer. The SAD array selects
the template word with the buffer that was read, carried down its own pipeline. Block latency went from 249 to
250 cycles in the bench, and the throughput stayed at 233.4 cycles per block.
