# An unused depth constant removed from the frozen package

rtl/swchip_pkg.sv held IFACE_DEPTH = 2 from the round-based top-level
stage. swchip.sv takes its depth from swchip_iface_pkg, so nothing read
it, and it had stayed because any change to a frozen source was expected to
harden every partition again.

The edited package was synthesized in a scratch checkout, for the three
kinds of both variants with the partition flow's synth target and for
both tops with `make -f flow/chip.mk top_synth`. Every 1_synth.odb came out
byte-identical to the frozen one:

| Variant | hdr_parser | pkt_buffer | out_sched | Top |
|---|---|---|---|---|
| full | same | same | same | same |
| reduced | same | same | same | same |

Because each stage is stamped by the content of its inputs, only the
synthesis stages run again, and every later stage and result is kept.
flow/frozen.txt was written again with `flow/freeze.py write`, and only the
line of rtl/swchip_pkg.sv changed.
