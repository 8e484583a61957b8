# Training rule as the interface note states it: an aligned receiver always lets its transmitter send blocks.
/       | (rx.state = ALIGNED & rx.seen = SEEN_SEARCHING)/d
