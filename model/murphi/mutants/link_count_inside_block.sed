# Host port count latched with the record in progress, so it covers a record that ends inside the block.
s/      host_tx.latch.count := Diff(host_sent\[p\], host_tx.cost);/      host_tx.latch.count := host_sent[p];/
