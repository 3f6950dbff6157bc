from collections import Counter
for nn in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
    c = Counter()
    try:
        net = ctx.nets[nn]
    except Exception:
        print("count:", nn, "absent"); continue
    for u in net.users:
        c[(u.cell.type, u.port.rstrip("0123456789"))] += 1
    print("count:", nn, sum(c.values()), dict(c))
lc = 0
for name, c in ctx.cells:
    if name.startswith("$local_const"):
        lc += 1
print("count: local driver cells", lc)
raise SystemExit("count done")
