#!/usr/bin/env python3
# Bad inputs for the functional patch

import re
import subprocess
import sys

old_netlist, new_netlist, def_file, liberty, work = sys.argv[1:6]
text = open(new_netlist).read()


def run(name, netlist_text, expected):
    path = "%s/%s.v" % (work, name)
    with open(path, "w") as out:
        out.write(netlist_text)
    print("patch_case: running the patch on %s" % path, flush=True)
    result = subprocess.run([sys.executable, "eco/functional_patch.py", "--old", old_netlist, "--new", path,
                             "--def", def_file, "--liberty", liberty, "--inserted", "scan_out*",
                             "--tcl", "%s/%s.tcl" % (work, name)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode == 0 or expected not in output:
        print(output[-2000:])
        raise SystemExit("patch_case: FAIL the patch did not stop with '%s' on %s" % (expected, name))
    print("patch_case: %s stopped with '%s', as it must" % (name, expected), flush=True)


# Rename a register, which the start netlist then lacks
register = re.search(r"^ sg13g2_dfrbpq_1 (\\u_fetch/\S+) ", text, re.M)
if not register:
    raise SystemExit("patch_case: no u_fetch register in %s" % new_netlist)
renamed = text.replace(" %s " % register.group(1), " %s_renamed " % register.group(1), 1)
if renamed == text:
    raise SystemExit("patch_case: could not rename %s" % register.group(1))
run("renamed_register", renamed, "registers or pins of the new netlist are missing")

# Drive an output port from another net, so that an output changes
port = re.search(r"^ assign (scr_c_data\[0\]) = (\S+);", text, re.M)
if port:
    changed = text.replace(port.group(0), " assign %s = scr_c_data[1];" % port.group(1), 1)
else:
    driver = re.search(r"\.(X|Y|Q)\((scr_c_data\[0\])\)", text)
    if not driver:
        raise SystemExit("patch_case: no driver of scr_c_data[0] in %s" % new_netlist)
    changed = text.replace(driver.group(0), ".%s(scr_c_data_moved)" % driver.group(1), 1)
    changed = changed.replace(" wire ", " wire scr_c_data_moved;\n wire ", 1)
    changed = changed.replace("\nendmodule", "\n assign scr_c_data[0] = 1'b0;\nendmodule", 1)
run("changed_output", changed, "an output port changed")
print("patch_case: pass")
