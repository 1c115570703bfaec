import os

# OOC_CLOCKS holds "port=MHz" items, one target a clock port
for item in os.environ.get("OOC_CLOCKS", "").split():
    name, frequency = item.split("=")
    ctx.addClock(name, float(frequency))
