import os
import re
import sys

import numpy

LIBS = {
    "ff": os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib",
    "ss": os.environ["PDK_ROOT"] + "/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
}
CELLS = ("buf_2", "clkdlybuf4s15_1", "clkdlybuf4s25_1", "clkdlybuf4s50_1", "dlygate4sd1_1", "dlygate4sd2_1",
         "dlygate4sd3_1", "dlymetal6s2s_1", "dlymetal6s4s_1", "dlymetal6s6s_1")
SLEW, LOAD = 0.05, 0.005


def table(text, name):
    match = re.search(name + r'\s*\("?[^)]*"?\)\s*\{(.*?)\}', text, re.S)
    body = match.group(1)
    index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1))
    values = numpy.array([[float(v) for v in row.split(",")] for row in rows])
    return numpy.array(index_1), numpy.array(index_2), values


def lookup(index_1, index_2, values, slew, load):
    row = numpy.array([numpy.interp(load, index_2, values[i]) for i in range(len(index_1))])
    return float(numpy.interp(slew, index_1, row))


for corner, path in LIBS.items():
    text = open(path).read()
    for cell in CELLS:
        start = text.find(f'cell ("sky130_fd_sc_hd__{cell}")')
        end = text.find('cell ("sky130_fd_sc_hd__', start + 10)
        body = text[start:end]
        area = float(re.search(r"area\s*:\s*([\d.]+)", body).group(1))
        timing = body[body.find('related_pin : "A"'):]
        rise = lookup(*table(timing, "cell_rise"), SLEW, LOAD)
        fall = lookup(*table(timing, "cell_fall"), SLEW, LOAD)
        print(f"{corner} {cell:16} area {area:6.2f} um2  delay rise {rise:.3f} fall {fall:.3f} ns "
              f"(input {SLEW} ns, load {LOAD * 1000:.0f} fF)")
