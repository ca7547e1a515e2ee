#!/usr/bin/env python3
# Netlist with two faults in the SRAM bypass, which scripts/bypass_sim must reject
# usage: tests/cases/bypass_damage.py NETLIST OUT.v, then scripts/bypass_sim OUT.v
#
# The XOR of g_port[5]'s capture_a_q[3] takes A_ADDR[4] in place of A_ADDR[3], and the
# multiplexer of the output buffer's capture_b_q[5] has its select tied low, so
# that bit takes the macro's read data in test mode.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def instance(name):
    match = re.search(r"\n\s*\w+\s+" + re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"bypass_damage: no instance {name}")
    return match


def pin(body, name):
    match = re.search(r"\." + name + r"\((.*?)\)\s*(,|$)", body, re.S)
    if not match:
        sys.exit(f"bypass_damage: no pin {name}")
    return match


# moved XOR input
fifo = "u_core/u_fifo_bank/g_port[5].u_ram"
macro = instance(fifo + "/u_macro").group(1)
address = [net.strip() for net in pin(macro, "A_ADDR").group(1).strip("{}").split(",")]
address.reverse()
xor = instance(fifo + "/bypass_xor_a0_3")
body = xor.group(1)
old = pin(body, "B")
if old.group(1).strip() == address[4]:
    sys.exit("bypass_damage: the XOR already takes A_ADDR[4]")
body = body[:old.start(1)] + address[4] + " " + body[old.end(1):]
text = text[:xor.start(1)] + body + text[xor.end(1):]

# tied select
mux = instance("u_core/u_buffer_ram/bypass_b_5")
body = mux.group(1)
select = pin(body, "S")
body = body[:select.start(1)] + "1'b0" + body[select.end(1):]
text = text[:mux.start(1)] + body + text[mux.end(1):]

open(target, "w").write(text)
