# the RING_CMD sent counts and REC_DROPS reach their top bits only after 16,400 commands
# and 65,600 strobes, far beyond the bench's time budget
[[extra_bench]]
top = "vbc_hub_tb"
files = ["build/eco/src/tb/vbc_hub_tb.sv"]
plusargs = ["+test=command_count", "+test=drop_count"]
