# Receiver stays aligned for good when no block lock comes.
s/^  host_rx.state = ALIGNED & host_tx.mode != HOLD/  false/
s/^  adapter_rx.state = ALIGNED & adapter_tx.mode != HOLD/  false/
