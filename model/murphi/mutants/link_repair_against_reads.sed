# Host repairs upstream credit against the words its software has read, not the records that ended before the block.
s/    lost := Diff(side.stream, host_received);/    lost := Diff(side.stream, Diff(host_grant, UPBUF));/
