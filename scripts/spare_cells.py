import collections
import math
import re

# A spare is a cell named spare_<group>_<role>. The group's tie cell (role tie) drives one net,
# which holds every input of every other cell of the group and nothing else, and no output of
# those cells is connected.
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)")
TIE_ROLE = "tie"
SAMPLE_STEP_UM = 0.5


class SpareError(Exception):
    pass


def spare_groups(components, connections, cells):
    """Groups of spare cells by number, and the faults against the rule.

    components: name -> (master, x, y); connections: (instance, pin) -> net, for every pin of the
    design that is on a net; cells: LEF cells with pin directions and sizes.
    """
    groups = collections.defaultdict(dict)
    for name, (master, *_) in components.items():
        match = SPARE_NAME.fullmatch(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name

    nets = collections.defaultdict(set)
    for (instance, pin), net in connections.items():
        nets[net].add((instance, pin))

    faults = []
    for number, members in sorted(groups.items()):
        tie = members.get(TIE_ROLE)
        if tie is None:
            faults.append(f"spare group {number} has no tie cell")
            continue
        tie_cell = cells[components[tie][0]]
        tie_outputs = [pin for pin, direction in tie_cell.directions.items() if direction == "OUTPUT"]
        tie_inputs = [pin for pin, direction in tie_cell.directions.items() if direction == "INPUT"]
        if len(tie_outputs) != 1 or tie_inputs:
            faults.append(f"{tie} ({tie_cell.name}) is not a tie cell")
            continue
        tie_net = connections.get((tie, tie_outputs[0]))
        if tie_net is None:
            faults.append(f"{tie} drives no net")
            continue
        expected = {(tie, tie_outputs[0])}
        for role, name in members.items():
            if role == TIE_ROLE:
                continue
            for pin, direction in cells[components[name][0]].directions.items():
                net = connections.get((name, pin))
                if direction == "INPUT":
                    expected.add((name, pin))
                    if net != tie_net:
                        faults.append(f"{name}/{pin} is on {net or 'no net'}, not on the tie net {tie_net}")
                elif direction == "OUTPUT" and net is not None:
                    faults.append(f"{name}/{pin} drives {net}")
        others = sorted(f"{instance}/{pin}" for instance, pin in nets[tie_net] - expected)
        if others:
            faults.append(f"the tie net {tie_net} also reaches {', '.join(others[:3])}")
    return dict(groups), faults


def group_centre(members, components, cells):
    boxes = []
    for name in members.values():
        master, x, y = components[name]
        boxes.append((x, y, x + cells[master].width, y + cells[master].height))
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def largest_distance(rows, macro_boxes, centres):
    """The largest distance from a point of the rows outside the macros to the nearest centre,
    sampled every SAMPLE_STEP_UM along each row's middle line, with the point where it occurs."""
    if not centres:
        raise SpareError("no spare group to measure from")
    worst, where = 0.0, None
    for left, bottom, right, top in rows:
        y = (bottom + top) / 2
        count = max(1, math.ceil((right - left) / SAMPLE_STEP_UM))
        near = sorted(centres, key=lambda centre: abs(centre[1] - y))
        for step in range(count + 1):
            x = min(left + step * SAMPLE_STEP_UM, right)
            if any(box[0] < x < box[2] and box[1] < y < box[3] for box in macro_boxes):
                continue
            best = math.inf
            for centre_x, centre_y in near:
                if abs(centre_y - y) >= best:
                    break
                best = min(best, math.hypot(centre_x - x, centre_y - y))
            if best > worst:
                worst, where = best, (x, y)
    if where is None:
        raise SpareError("the rows hold no point outside the macros")
    return worst, where
