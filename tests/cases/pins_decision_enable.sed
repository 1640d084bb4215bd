# Decision-memory enable held high, the write term of the enable stuck at 1
s/    .enable     (memory_read | feedback_write),/    .enable     (memory_read | 1'b1),/
