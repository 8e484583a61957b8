# Training rule with no hold: a transmitter stops training as soon as its receiver aligns.
s/  return rx.state = SEARCHING | tx.mode != WATCH;/  return rx.state = SEARCHING | tx.mode = BURST;/
