# Run inside nextpnr-ecp5 with --post-route: writes the routed delay of every
# net to each of its sinks, as JSON lines, to the file named by ROUTE_DELAYS_OUT.
# scripts/worst_paths.py combines these with the cell delays to rebuild every
# path of a clock and checks its arrivals against nextpnr's own report.
import json
import os

path = os.environ.get("ROUTE_DELAYS_OUT")
if not path:
    raise SystemExit("route_delays_hook: ROUTE_DELAYS_OUT is not set")
count = 0
with open(path, "w") as out:
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        # Step the users' iterator by hand, because in nextpnr 0.11.1 a for loop
        # over net.users fails ("PortRefVectorIterator object is not iterable")
        # and indexing hits the empty slots of the store
        sinks = []
        users = net.users.__iter__()
        while True:
            try:
                user = users.__next__()
            except StopIteration:
                break
            sinks.append([user.cell.name, user.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])
        out.write(json.dumps([name, driver.cell.name, driver.port, sinks]) + "\n")
        count += 1
print(f"route_delays_hook: {count} nets written to {path}")
