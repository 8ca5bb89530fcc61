include = ["signoff/osorno_teq.limits.toml", "signoff/osorno_teq_common.toml"]
design = "designs/osorno_teq.json"
# The top holds four lanes, about 280,000 cells flat, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/osorno_teq/1_2_yosys.v"
odb = "build/osorno_teq/6_final.odb"
gds = "build/osorno_teq/6_final.gds"

# apr_last in revision 0
[[allow]]
what = "unread_input"
names = ["apr_last"]
reason = "the lanes count a-priori beats and never read apr_last, and revision 0 has no framing check; revision 1 reads it in spare cells beside the splitter"
