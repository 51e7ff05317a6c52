"""Run in KLayout with -rd def=STAGE.def -rd png=OUT.png."""
import os
import re
import sys

import pya

OUTPUTS = {'X', 'Y', 'GCLK', 'Q', 'Q_N'}


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []


def read_def(path):
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*(COMPONENTS|PINS|NETS|DIEAREA)\b', line)
            if match and match.group(1) == 'DIEAREA':
                sections['DIEAREA'] = [line]
                continue
            if match:
                current = match.group(1)
                sections[current] = []
                continue
            if current and re.match(r'\s*END ' + current, line):
                current = None
                continue
            if current:
                sections[current].append(line)
    if not all(key in sections for key in ('DIEAREA', 'COMPONENTS', 'PINS', 'NETS')):
        sys.exit(f'clock_picture: {path} lacks a section')
    die = [int(value) for value in re.findall(r'-?\d+', sections['DIEAREA'][0])]

    places = {}
    macros = []
    for statement in statements(sections['COMPONENTS']):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if match:
            name, master, x, y = match.groups()
            places[name] = (int(x), int(y))
            if master.startswith('sky130_sram'):
                macros.append((int(x), int(y), master))
    pins = {}
    for statement in statements(sections['PINS']):
        match = re.match(r'\s*-\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', statement)
        if match:
            pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    nets = []
    for statement in statements(sections['NETS']):
        if '+ USE CLOCK' not in statement:
            continue
        members = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', statement.split('+')[0])
        driver = None
        loads = []
        for inst, pin in members:
            place = pins.get(pin) if inst == 'PIN' else places.get(inst)
            if place is None:
                continue
            if (inst == 'PIN' and driver is None) or pin in OUTPUTS:
                driver = place
            else:
                loads.append(place)
        if driver and loads:
            nets.append((driver, loads))
    return die, macros, nets


def main():
    die, macros, nets = read_def(def_path)
    if not nets:
        sys.exit(f'clock_picture: no clock nets in {def_path}')
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('clock_nets')
    outline = layout.layer(1, 0)
    wires = layout.layer(2, 0)
    top.shapes(outline).insert(pya.Box(die[0], die[1], die[2], die[3]))
    sizes = {}
    for macro in ('sky130_sram_1kbyte_1rw1r_32x256_8', 'sky130_sram_2kbyte_1rw1r_32x512_8'):
        lef = open(f'build/views/{macro}.lef').read()
        width, height = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', lef).groups()
        sizes[macro] = (round(float(width) * 1000), round(float(height) * 1000))
    for x, y, master in macros:
        width, height = sizes[master]
        top.shapes(outline).insert(pya.Box(x, y, x + width, y + height))
    for driver, loads in nets:
        for load in loads:
            top.shapes(wires).insert(pya.Path([pya.Point(*driver), pya.Point(*load)], 2000))
    scratch = png + '.oas'
    layout.write(scratch)

    view = pya.LayoutView()
    view.load_layout(scratch, False)
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.source_layer == 1:
            properties.frame_color = 0x808080
            properties.fill_color = 0x303030
        else:
            properties.frame_color = 0xffd000
            properties.fill_color = 0xffd000
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1800, 1130)
    os.remove(scratch)
    print(f'clock_picture: {len(nets)} clock nets, {sum(len(loads) for _, loads in nets)} loads')


def_path = globals().get('def')
png = globals().get('png')
if not def_path or not png:
    sys.exit('clock_picture: -rd def=FILE -rd png=FILE needed')
main()
