# Locator holds a record start for a port in reset until the reset ends.
s/^  return fifo_count > 0;/  return fifo_count > 0 \& !(!fifo[0].report \& fifo[0].code = START \& fifo[0].dest < PORTS \& in_reset[fifo[0].dest]);/
