"""Kit models for gate-level simulation of the chip netlist."""

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]


def cell_models(folder):
    """Write run-time copies of the kit's cell models and list every model file."""
    # Join the delayed inputs to their pins
    # The kit's cells read their inputs through copies that only the timing
    # checks drive, and neither simulator runs those checks.
    os.makedirs(folder, exist_ok=True)
    text = open(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire delayed_[^;]*;\n", "", text, flags=re.M)
    text = text.replace("delayed_", "")

    cells = os.path.join(folder, "sg13g2_stdcell.v")
    with open(cells, "w") as file:
        file.write(text)

    # Give the pads' pins their direction
    # The kit declares each pad pin inout, and Verilator then takes an input
    # pad as a driver of the top's input port.
    modules = re.split(r"(?=^module )", open(os.path.join(KIT, "sg13g2_io", "verilog", "sg13g2_io.v")).read(), flags=re.M)
    for index, module in enumerate(modules):
        if module.startswith("module sg13g2_IOPadIn "):
            modules[index] = module.replace("inout pad;", "input pad;")
        elif module.startswith("module sg13g2_IOPadOut"):
            modules[index] = module.replace("inout pad;", "output pad;")
    pads = os.path.join(folder, "sg13g2_io.v")
    with open(pads, "w") as file:
        file.write("".join(modules))

    bondpad = os.path.join(folder, "bondpad_70x70.v")
    with open(bondpad, "w") as file:
        file.write("module bondpad_70x70 (input pad);\nendmodule\n")

    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    return ([cells, os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
             pads, bondpad]
            + [os.path.join(sram, f"{master}.v") for master in SRAMS]
            + [os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")])


def port_list(netlist, values):
    """Named connections of the top's ports: outputs to wires, inputs to given values or 0."""
    connections = []
    for name, (direction, bus) in netlist.ports.items():
        width = bus[0] - bus[1] + 1 if bus else 1
        zero = f"{width}'d0"
        if direction == "input":
            connections.append(f".{name}({values.get(name, zero)})")
        else:
            connections.append(f".{name}({name})")
    return ",\n        ".join(connections)


def output_wires(netlist):
    lines = []
    for name, (direction, bus) in netlist.ports.items():
        if direction != "input":
            lines.append(f"    wire {f'[{bus[0]}:{bus[1]}] ' if bus else ''}{name};")
    return "\n".join(lines)
