#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_STATEMENTS = {'VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'NOWIREEXTENSIONATPIN',
                     'MANUFACTURINGGRID', 'CLEARANCEMEASURE', 'USEMINSPACING'}
HEADER_BLOCKS = {'UNITS', 'PROPERTYDEFINITIONS'}
MACRO_COMPARED = {'CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE', 'EEQ', 'LEQ', 'FIXEDMASK'}
MACRO_IGNORED = {'SOURCE', 'PROPERTY'}
PIN_COMPARED = {'DIRECTION', 'USE', 'SHAPE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY'}
PIN_IGNORED = {'TAPERRULE', 'PROPERTY'}


class LefError(Exception):
    pass


def tokens(path):
    found = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            content = line.split('#', 1)[0]
            found.extend((word, line_number) for word in content.split())
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def fail(self, text):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        raise LefError(f'{self.path}:{line}: {text}')

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self, what='a word'):
        if self.index >= len(self.words):
            self.fail(f'file ends where {what} is expected')
        self.index += 1
        return self.words[self.index - 1][0]

    def statement(self, head):
        body = []
        while True:
            word = self.take(f'the ";" that ends {head}')
            if word == ';':
                return body
            body.append(word)

    def expect_end(self, name):
        word = self.take(f'END {name}')
        if word != 'END' or (name and self.take(f'END {name}') != name):
            self.fail(f'expected END {name}, found {word}')

    def skip_block(self, head):
        while True:
            word = self.take(f'END {head}')
            if word == 'END' and self.peek() == head:
                self.take()
                return


def number(reader, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        reader.fail(f'{word} is not a number')


def values(body):
    found = []
    for word in body:
        try:
            found.append(Decimal(word).normalize())
        except InvalidOperation:
            found.append(word)
    return tuple(found)


def rectangle(reader, values):
    if len(values) != 4:
        reader.fail(f'RECT with {len(values)} numbers')
    x1, y1, x2, y2 = (number(reader, value) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# shapes of a PORT or OBS, each with its layer
def read_geometry(reader, owner):
    shapes = []
    layer = None
    width = None
    while True:
        head = reader.peek()
        if head is None:
            reader.fail(f'file ends inside {owner}')
        if head == 'END':
            return shapes
        reader.take()
        body = reader.statement(head)
        if body[:1] == ['MASK']:
            body = body[2:]
        if head == 'LAYER':
            if not body:
                reader.fail('LAYER without a name')
            layer = body[0]
        elif head == 'WIDTH':
            if len(body) != 1:
                reader.fail(f'WIDTH in {owner} not read')
            width = number(reader, body[0])
        elif head in ('RECT', 'POLYGON', 'PATH'):
            if layer is None:
                reader.fail(f'{head} before any LAYER in {owner}')
            if 'ITERATE' in body:
                reader.fail(f'{head} ITERATE in {owner} is not read')
            if head == 'RECT':
                shapes.append((layer, 'RECT') + rectangle(reader, body))
            else:
                shapes.append((layer, head, width) + tuple(number(reader, value) for value in body))
        elif head == 'VIA':
            if len(body) != 3:
                reader.fail(f'VIA statement in {owner} not read')
            shapes.append(('VIA', body[2], number(reader, body[0]), number(reader, body[1])))
        elif head == 'CLASS' and owner.startswith('PORT'):
            shapes.append(('CLASS', ' '.join(body)))
        else:
            reader.fail(f'{head} in {owner} is not read')


def read_pin(reader, name):
    pin = {'attributes': {'USE': ('SIGNAL',)}, 'ports': []}
    while True:
        head = reader.take(f'END {name}')
        if head == 'END':
            if reader.take(f'END {name}') != name:
                reader.fail(f'PIN {name} ends on another name')
            return pin
        if head == 'PORT':
            shapes = read_geometry(reader, f'PORT of {name}')
            reader.expect_end('')
            pin['ports'].append(frozenset(shapes))
            continue
        body = reader.statement(head)
        if head in PIN_COMPARED:
            pin['attributes'][head] = values(body)
        elif head not in PIN_IGNORED and not head.startswith('ANTENNA'):
            reader.fail(f'{head} in PIN {name} is not read')


def read_macro(reader, name):
    macro = {'attributes': {'ORIGIN': values(['0', '0'])}, 'pins': {}, 'obstructions': {}}
    while True:
        head = reader.take(f'END {name}')
        if head == 'END':
            if reader.take(f'END {name}') != name:
                reader.fail(f'MACRO {name} ends on another name')
            return macro
        if head == 'PIN':
            pin_name = reader.take('a pin name')
            if pin_name in macro['pins']:
                reader.fail(f'PIN {pin_name} twice')
            macro['pins'][pin_name] = read_pin(reader, pin_name)
        elif head == 'OBS':
            for shape in read_geometry(reader, f'OBS of {name}'):
                macro['obstructions'].setdefault(shape[0], set()).add(shape[1:])
            reader.expect_end('')
        else:
            body = reader.statement(head)
            if head in MACRO_COMPARED:
                if head == 'SIZE' and (len(body) != 3 or body[1] != 'BY'):
                    reader.fail(f'SIZE {" ".join(body)} not read')
                macro['attributes'][head] = values(body)
            elif head not in MACRO_IGNORED:
                reader.fail(f'{head} in MACRO {name} is not read')


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while reader.peek() is not None:
        head = reader.take()
        if head == 'MACRO':
            name = reader.take('a macro name')
            macros[name] = read_macro(reader, name)
        elif head == 'END':
            if reader.take('END LIBRARY') != 'LIBRARY' or reader.peek() is not None:
                reader.fail('END other than END LIBRARY at the top level')
        elif head in HEADER_BLOCKS:
            reader.skip_block(head)
        elif head in HEADER_STATEMENTS:
            reader.statement(head)
        else:
            reader.fail(f'{head} at the top level is not read')
    if not macros:
        raise LefError(f'{path}: no MACRO')
    for name, macro in macros.items():
        if 'SIZE' not in macro['attributes']:
            raise LefError(f'{path}: MACRO {name} has no SIZE')
        if not macro['pins']:
            raise LefError(f'{path}: MACRO {name} has no PIN')
    return macros


def text(shape):
    return ' '.join(format(value, 'f') if isinstance(value, Decimal) else str(value) for value in shape)


def compare_macro(name, reference, candidate):
    differences = []
    for key in sorted(set(reference['attributes']) | set(candidate['attributes'])):
        old = reference['attributes'].get(key)
        new = candidate['attributes'].get(key)
        if old != new:
            differences.append(f'{name} {key}: {text(old) if old else "none"} in the reference, '
                               f'{text(new) if new else "none"} in the new abstract')

    old_pins, new_pins = reference['pins'], candidate['pins']
    for pin in sorted(set(old_pins) - set(new_pins)):
        differences.append(f'pin {pin}: missing from the new abstract')
    for pin in sorted(set(new_pins) - set(old_pins)):
        differences.append(f'pin {pin}: not in the reference')
    for pin in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[pin], new_pins[pin]
        for key in sorted(set(old['attributes']) | set(new['attributes'])):
            if old['attributes'].get(key) != new['attributes'].get(key):
                differences.append(f'pin {pin} {key}: {text(old["attributes"].get(key, ("none",)))} in the reference, '
                                   f'{text(new["attributes"].get(key, ("none",)))} in the new abstract')
        if Counter(old['ports']) == Counter(new['ports']):
            continue
        old_shapes = set().union(*old['ports'])
        new_shapes = set().union(*new['ports'])
        if old_shapes == new_shapes:
            differences.append(f'pin {pin}: same shapes grouped into other ports '
                               f'({len(old["ports"])} ports in the reference, {len(new["ports"])} in the new abstract)')
            continue
        for shape in sorted(old_shapes - new_shapes, key=text)[:3]:
            differences.append(f'pin {pin}: {text(shape)} missing from the new abstract')
        for shape in sorted(new_shapes - old_shapes, key=text)[:3]:
            differences.append(f'pin {pin}: {text(shape)} not in the reference')

    old_layers, new_layers = reference['obstructions'], candidate['obstructions']
    for layer in sorted(set(old_layers) | set(new_layers)):
        old = old_layers.get(layer, set())
        new = new_layers.get(layer, set())
        for shape in sorted(old - new, key=text)[:3]:
            differences.append(f'obstruction {layer}: {text(shape)} missing from the new abstract')
        for shape in sorted(new - old, key=text)[:3]:
            differences.append(f'obstruction {layer}: {text(shape)} not in the reference')
    return differences


def main():
    parser = argparse.ArgumentParser(description='Compare a LEF abstract with a reference by content.')
    parser.add_argument('reference')
    parser.add_argument('abstract')
    parser.add_argument('--show', type=int, default=20, help='differences listed')
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.abstract)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f'ABSTRACT FAIL {args.abstract}: the check could not run: {error}')
        return 1

    differences = []
    for name in sorted(set(reference) - set(candidate)):
        differences.append(f'macro {name}: missing from the new abstract')
    for name in sorted(set(candidate) - set(reference)):
        differences.append(f'macro {name}: not in the reference')
    shapes = 0
    obstructions = 0
    for name in sorted(set(reference) & set(candidate)):
        differences += compare_macro(name, reference[name], candidate[name])
        shapes += sum(len(port) for pin in reference[name]['pins'].values() for port in pin['ports'])
        obstructions += sum(len(layer) for layer in reference[name]['obstructions'].values())

    pins = sum(len(macro['pins']) for macro in reference.values())
    print(f'compare_abstract: {args.abstract} against {args.reference}: {len(reference)} macro, '
          f'{pins} pins with {shapes} shapes, {obstructions} obstruction shapes')
    if differences:
        listed = '' if len(differences) <= args.show else f', the first {args.show} listed'
        for line in differences[:args.show]:
            print(f'  {line}')
        print(f'ABSTRACT FAIL {args.abstract}: {len(differences)} difference{"s" if len(differences) > 1 else ""} '
              f'from {args.reference}{listed}')
        return 1
    print(f'ABSTRACT PASS {args.abstract}: size, pins and obstructions as in {args.reference}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
