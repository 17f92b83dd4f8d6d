# ------------------------------------------------------------------
# test_setup_topology.py  Setup-aware topology cost and pair weights
# ------------------------------------------------------------------
import random

import pytest

from support import CASES

# ------------------------------------------------------------------
# Tiny technology
# ------------------------------------------------------------------
# The constant cells of tests/cases/tiny_lib delay by the same amount
# whatever their input slew and load. BUFC is the only buffer, so the cell
# at every merge point adds exactly its own delay.
CELL_DELAY = {"BUFC": (20.0, 10.0), "DLY1": (30.0, 10.0), "DLY2": (60.0, 20.0)}
CELL_CAP = 0.5
LEAF_CAP = 3.0
R_OHM_PER_UM = 10.0
C_FF_PER_UM = 0.2
TARGET_SLEW_PS = 100.0
TOLERANCE_PS = 1.0
SLOW_DERATE = 0.05
BOUND_PS = 10.0
CORNERS = ("slow", "fast")


@pytest.fixture(scope="module")
def libraries():
    from cuamba_cts import liberty
    return {corner: liberty.read([str(CASES / "tiny_lib" / f"tiny_{corner}.lib")])
            for corner in CORNERS}


def technology(libraries, setup_derate=SLOW_DERATE):
    from cuamba_cts import model
    return model.Technology(
        buffers={corner: {"BUFC": libraries[corner].cell("BUFC")} for corner in CORNERS},
        delay_cells={corner: {name: libraries[corner].cell(name) for name in ("DLY1", "DLY2")}
                     for corner in CORNERS},
        r_ohm_per_um=R_OHM_PER_UM, c_ff_per_um=C_FF_PER_UM,
        target_slew_ps=TARGET_SLEW_PS, tolerance_ps=TOLERANCE_PS,
        setup_derate=setup_derate)


def subtree(x, y, slow, fast, cap=LEAF_CAP):
    from cuamba_cts import model
    return model.Subtree((x, y), model.Pair(slow, fast), model.Pair(cap, cap))


def leaf(instance, location, slow=300.0, fast=150.0, kind="partition", pin=None):
    from cuamba_cts import model, trunk
    return trunk.Leaf(pin=pin or f"{instance}/clk", instance=instance, master=f"{kind}_master",
                      kind=kind, location=location, net="clk_root",
                      delay=model.Pair(slow, fast), cap=model.Pair(LEAF_CAP, LEAF_CAP))


def corner_value(pair, corner):
    return getattr(pair, corner)


# ------------------------------------------------------------------
# Independent delay model
# ------------------------------------------------------------------

def wire_ps(length, load_ff):
    # Elmore delay in ps from ohm/um and fF/um
    return 1e-3 * R_OHM_PER_UM * length * (C_FF_PER_UM * length / 2 + load_ff)


def cell_names(branch):
    names = [getattr(cell, "name", cell) for cell in branch.cells]
    assert all(name in CELL_DELAY for name in names), names
    return names


def branch_range(branch, child_cap, corner):
    """Lowest and highest delay from the merge point down to the child's input."""
    index = CORNERS.index(corner)
    names = cell_names(branch)
    cells = sum(CELL_DELAY[name][index] for name in names)
    length = branch.length_um
    if not names:
        exact = wire_ps(length, child_cap)
        return exact, exact
    # Cells cut the wire into at most len(names) + 1 pieces, each loaded by
    # a cell input or by the child, wherever along it they stand.
    pieces = len(names) + 1
    low = 1e-3 * R_OHM_PER_UM * (C_FF_PER_UM * length ** 2 / (2 * pieces)
                                 + length * min(CELL_CAP, child_cap))
    high = wire_ps(length, max(CELL_CAP, child_cap))
    return cells + low, cells + high


def input_cap(node):
    return LEAF_CAP if node.is_leaf else node.merge.cap.slow


def branch_delay(node, side, corner):
    """Delay of one branch of a built merge, checked against its cells and wire."""
    branch = node.merge.branches[side]
    child = (node.left, node.right)[side]
    value = corner_value(branch.delay, corner)
    low, high = branch_range(branch, input_cap(child), corner)
    assert low - 0.05 <= value <= high + 0.05, (
        f"{corner} branch delay {value:.2f} ps outside {low:.2f} to {high:.2f} ps "
        f"for {cell_names(branch)}")
    return value


def arrivals(tree, corner):
    """Arrival at every leaf from the root's input, by instance."""
    index = CORNERS.index(corner)
    found = {}

    def walk(node, start):
        if node.is_leaf:
            found[node.leaf.instance] = start + corner_value(node.leaf.delay, corner)
            return
        assert node.merge.cap.slow == pytest.approx(CELL_CAP), "merge point without a BUFC"
        for side, child in enumerate((node.left, node.right)):
            walk(child, start + CELL_DELAY["BUFC"][index] + branch_delay(node, side, corner))

    walk(tree, 0.0)
    return found


def check_balanced(tree, leaves):
    built = sorted(item.instance for item in tree.leaves())
    assert built == sorted(item.instance for item in leaves)
    for node in tree.nodes():
        if not node.is_leaf:
            for corner in CORNERS:
                assert abs(corner_value(node.merge.residual, corner)) <= TOLERANCE_PS + 1e-6
    for corner in CORNERS:
        target = corner_value(tree.merge.delay, corner)
        for instance, arrival in arrivals(tree, corner).items():
            assert abs(arrival - target) <= TOLERANCE_PS + 1e-6, \
                f"{corner}: {instance} arrives at {arrival:.3f} ps against {target:.3f} ps"


def leaf_groups(tree):
    return [frozenset(item.instance for item in node.leaves()) for node in tree.nodes()]


def sibling_leaves(tree):
    return {frozenset((node.left.leaf.instance, node.right.leaf.instance))
            for node in tree.nodes()
            if not node.is_leaf and node.left.is_leaf and node.right.is_leaf}


# ------------------------------------------------------------------
# Clustering distance
# ------------------------------------------------------------------

def shape(node):
    if node.left is None and node.right is None:
        return node.leaf
    return frozenset((shape(node.left), shape(node.right)))


def manhattan_nodes(a, b):
    return abs(a.location[0] - b.location[0]) + abs(a.location[1] - b.location[1])


@pytest.mark.parametrize("count", [2, 5, 9, 24])
@pytest.mark.parametrize("k", [2, 3])
def test_default_distance_is_manhattan(count, k):
    """The clustering distance defaults to the Manhattan distance of the nodes."""
    from cuamba_cts import topology
    generator = random.Random(count * 7 + k)
    points = [(round(generator.uniform(0, 800), 1), round(generator.uniform(0, 800), 1))
              for _ in range(count)]
    calls = []

    def explicit(a, b):
        assert isinstance(a, topology.Node) and isinstance(b, topology.Node)
        calls.append((a, b))
        return manhattan_nodes(a, b)

    assert shape(topology.cluster(points, k)) == shape(
        topology.cluster(points, k, distance=explicit))
    assert calls


# Two columns 20 um apart, each of two points 12 um apart. Manhattan pairs
# each column, while a distance that counts vertical length three times pairs
# each row.
COLUMNS = [(0.0, 0.0), (0.0, 12.0), (20.0, 0.0), (20.0, 12.0)]


def test_custom_distance_changes_first_merges():
    """A given distance replaces the Manhattan one in the nearest-neighbour graph."""
    from cuamba_cts import topology

    def vertical_heavy(a, b):
        return abs(a.location[0] - b.location[0]) + 3.0 * abs(a.location[1] - b.location[1])

    by_manhattan = topology.cluster(COLUMNS, 2)
    by_custom = topology.cluster(COLUMNS, 2, distance=vertical_heavy)

    assert {shape(by_manhattan.left), shape(by_manhattan.right)} == {
        frozenset({0, 1}), frozenset({2, 3})}
    assert {shape(by_custom.left), shape(by_custom.right)} == {
        frozenset({0, 2}), frozenset({1, 3})}


# ------------------------------------------------------------------
# Branch delays of an estimate
# ------------------------------------------------------------------
# Subtrees apart by the same delay at both corners, which wire alone can
# balance, so the branch towards the later subtree is the shorter one.
SHIFTED = [((0.0, 0.0), (110.0, 60.0)), ((60.0, 0.0), (100.0, 50.0))]


@pytest.mark.parametrize("later_first", [True, False])
def test_branch_delays_follow_argument_order(libraries, later_first):
    """branch_delays gives the branch towards a, then towards b, in either order."""
    from cuamba_cts import merge
    tech = technology(libraries)
    later, earlier = (subtree(*location, *delay) for location, delay in SHIFTED)
    a, b = (later, earlier) if later_first else (earlier, later)

    towards_a, towards_b = merge.branch_delays(a, b, merge.estimate(a, b, tech))

    for corner in CORNERS:
        through_a = corner_value(a.delay, corner) + corner_value(towards_a, corner)
        through_b = corner_value(b.delay, corner) + corner_value(towards_b, corner)
        assert through_a == pytest.approx(through_b, abs=TOLERANCE_PS), corner
    towards_later = towards_a if later_first else towards_b
    towards_earlier = towards_b if later_first else towards_a
    assert towards_later.slow < towards_earlier.slow


def test_branch_delays_swap_with_the_subtrees(libraries):
    """Swapping a and b swaps the two delays and nothing else."""
    from cuamba_cts import merge
    tech = technology(libraries)
    a, b = (subtree(*location, *delay) for location, delay in SHIFTED)

    forward = merge.branch_delays(a, b, merge.estimate(a, b, tech))
    backward = merge.branch_delays(b, a, merge.estimate(b, a, tech))

    for corner in CORNERS:
        assert corner_value(forward[0], corner) == pytest.approx(corner_value(backward[1], corner))
        assert corner_value(forward[1], corner) == pytest.approx(corner_value(backward[0], corner))
    assert forward[0].slow != pytest.approx(forward[1].slow)


@pytest.mark.parametrize("later_first", [True, False])
def test_branch_delays_without_branches_put_gap_on_earlier_side(libraries, later_first):
    """Where no wire balances the subtrees, the whole gap is on the earlier side."""
    from cuamba_cts import merge
    tech = technology(libraries)
    later, earlier = subtree(30.0, 0.0, 400.0, 200.0), subtree(0.0, 0.0, 100.0, 50.0)
    a, b = (later, earlier) if later_first else (earlier, later)
    result = merge.estimate(a, b, tech)
    assert not result.branches, "case no longer exceeds what wire can balance"

    towards_a, towards_b = merge.branch_delays(a, b, result)

    towards_later = towards_a if later_first else towards_b
    towards_earlier = towards_b if later_first else towards_a
    assert (towards_earlier.slow, towards_earlier.fast) == pytest.approx((300.0, 150.0))
    assert (towards_later.slow, towards_later.fast) == pytest.approx((0.0, 0.0))


# ------------------------------------------------------------------
# Pair weights from setup slack
# ------------------------------------------------------------------
PERIOD_PS = 400.0


def weight_of(weights, i, j):
    """Weight of the pair i, j in either key order, None when absent."""
    found = [weights[key] for key in ((i, j), (j, i)) if key in weights]
    assert len(found) <= 1, f"pair {i}, {j} is listed twice"
    return found[0] if found else None


def test_pair_weight_takes_the_slack_of_each_direction():
    """A pair weighs max(0.1 T - s, 0.05 T) per direction, summed over both."""
    from cuamba_cts import cli
    leaves = [leaf("u_parser0", (0.0, 0.0)), leaf("u_buffer0", (300.0, 0.0))]
    slacks = {("u_parser0", "u_buffer0"): -15.0, ("u_buffer0", "u_parser0"): 30.0}

    weights = cli.pair_weights(leaves, {}, slacks, PERIOD_PS)

    # 40 + 15 one way, and the 20 ps floor the other
    assert weight_of(weights, 0, 1) == pytest.approx(55.0 + 20.0)


def test_pair_weight_of_one_direction_uses_its_worst_slack():
    """Two paths in one direction count once, with the worse slack."""
    from cuamba_cts import cli
    leaves = [leaf("g_p[1].u_p", (0.0, 0.0)), leaf("u_sched", (300.0, 0.0))]
    slacks = {("g_p\\[1\\].u_p", "u_sched"): 12.0, ("g_p[1].u_p", "u_sched"): -8.0}

    weights = cli.pair_weights(leaves, {}, slacks, PERIOD_PS)

    assert weight_of(weights, 0, 1) == pytest.approx(48.0)


def test_pair_without_path_is_absent():
    """A pair with no path between its partitions weighs nothing."""
    from cuamba_cts import cli
    leaves = [leaf("u_parser0", (0.0, 0.0)), leaf("u_parser1", (100.0, 0.0)),
              leaf("u_buffer0", (300.0, 0.0))]
    slacks = {("u_parser0", "u_buffer0"): 100.0}

    weights = cli.pair_weights(leaves, {}, slacks, PERIOD_PS)

    assert weight_of(weights, 0, 2) == pytest.approx(20.0)
    assert weight_of(weights, 0, 1) is None
    assert weight_of(weights, 1, 2) is None


@pytest.mark.parametrize("escaped_in", ["slacks", "leaves"])
def test_pair_names_match_with_or_without_escapes(escaped_in):
    """Bracketed instance names match whether or not their brackets are escaped."""
    from cuamba_cts import cli
    plain, escaped = "g_p[1].u_p", "g_p\\[1\\].u_p"
    leaf_name, slack_name = (plain, escaped) if escaped_in == "slacks" else (escaped, plain)
    leaves = [leaf(leaf_name, (0.0, 0.0)), leaf("u_buffer0", (300.0, 0.0))]
    slacks = {("u_buffer0", slack_name): -25.0}

    weights = cli.pair_weights(leaves, {}, slacks, PERIOD_PS)

    assert weight_of(weights, 0, 1) == pytest.approx(65.0)


@pytest.mark.parametrize("kind, pin", [("divider", "u_clkdiv/CLK"), ("merge", "u_clkmux/I0")])
def test_divider_and_mux_leaves_stand_for_their_partitions(kind, pin):
    """A divider or merge mux leaf weighs as the partitions listed for its pin."""
    from cuamba_cts import cli
    instance = pin.split("/")[0]
    leaves = [leaf("u_parser0", (0.0, 0.0)), leaf(instance, (200.0, 0.0), kind=kind, pin=pin),
              leaf("u_buffer0", (300.0, 0.0))]
    represents = {pin: ["u_sched"]}
    slacks = {("u_parser0", "u_sched"): -30.0}

    weights = cli.pair_weights(leaves, represents, slacks, PERIOD_PS)

    assert weight_of(weights, 0, 1) == pytest.approx(70.0)
    assert weight_of(weights, 1, 2) is None
    assert weight_of(weights, 0, 2) is None


def test_register_leaf_weighs_nothing():
    """A top-level register stands for no partition."""
    from cuamba_cts import cli
    leaves = [leaf("u_parser0", (0.0, 0.0)), leaf("u_sync0", (100.0, 0.0), slow=0.0, fast=0.0,
                                                   kind="register", pin="u_sync0/CLK"),
              leaf("u_buffer0", (300.0, 0.0))]
    slacks = {("u_sync0", "u_parser0"): -50.0, ("u_parser0", "u_buffer0"): 0.0}

    weights = cli.pair_weights(leaves, {}, slacks, PERIOD_PS)

    assert weight_of(weights, 0, 2) == pytest.approx(40.0)
    assert all(1 not in key for key in weights), weights


# ------------------------------------------------------------------
# Balancing delay of a late leaf
# ------------------------------------------------------------------
# Four equal partitions, one of them beside a divider leaf 200 ps later at
# the slow corner and 100 ps at the fast corner. Wire is cheaper if the
# divider pairs with its neighbour and the other three get their own
# padding, which puts the balancing delay on two branches.
DIVIDER_CASE = [("u_p0", (0.0, 0.0)), ("u_p1", (400.0, 0.0)),
                ("u_p2", (400.0, 200.0)), ("u_p3", (600.0, 100.0))]


def divider_case():
    leaves = [leaf(name, location) for name, location in DIVIDER_CASE]
    leaves.append(leaf("u_clkdiv", (20.0, 0.0), slow=500.0, fast=250.0, kind="divider",
                       pin="u_clkdiv/CLK"))
    return leaves


def unshared_slow_delay(tree, ordinary):
    """Slow delay on branches that not every ordinary leaf passes through."""
    total = 0.0
    for node in tree.nodes():
        if node.is_leaf:
            continue
        for side, child in enumerate((node.left, node.right)):
            if not ordinary <= {item.instance for item in child.leaves()}:
                total += branch_delay(node, side, "slow")
    return total


@pytest.mark.parametrize("weights_given", [False, True])
def test_late_leaf_delay_stands_once_above_the_others(libraries, weights_given):
    """Delay that balances a late divider stands once, on the path its partitions share.

    The setup cost charges derate on every branch for the pairs it
    separates, so padding on several branches costs more than padding on
    the one branch above every ordinary leaf. The ordinary leaves must then
    form one subtree, and the slow delay on branches that they do not all
    share must be less than in the tree built with a zero derate, which
    ignores setup. Both trees must balance within the merge tolerance.
    """
    from cuamba_cts import trunk
    leaves = divider_case()
    ordinary = {name for name, _ in DIVIDER_CASE}
    weights = {(i, j): 1.0 for i in range(len(leaves)) for j in range(i + 1, len(leaves))} \
        if weights_given else None

    aware = trunk.build_tree(leaves, technology(libraries), BOUND_PS, pair_weights=weights)
    ignoring = trunk.build_tree(leaves, technology(libraries, setup_derate=0.0), BOUND_PS,
                                pair_weights=weights)

    check_balanced(aware, leaves)
    check_balanced(ignoring, leaves)
    assert frozenset(ordinary) in leaf_groups(aware)
    aware_delay = unshared_slow_delay(aware, ordinary)
    ignoring_delay = unshared_slow_delay(ignoring, ordinary)
    assert aware_delay < ignoring_delay, (aware_delay, ignoring_delay)


# ------------------------------------------------------------------
# Critical pairs on a rectangle
# ------------------------------------------------------------------
# Equal leaves at the corners of a 300 by 240 um rectangle. A branch of
# l um into C fF delays d(l, C) = 0.01 l (0.1 l + C) ps. Pairing along the
# long side gives leaf branches of d(150, 3) = 27 ps and top branches of
# d(120, 0.5) = 15 ps, with 840 um of wire. Pairing along the short side
# gives d(120, 3) = 18 ps and d(150, 0.5) = 23.25 ps, with 780 um of wire.
# Both have three merge cells, so cell area cancels. At 5 um per ps of
# unshared delay (100 um/ps at a 0.05 derate) the costs in um are:
#
#   weights              long-side pairs     short-side pairs
#   long side only       840 + 270 = 1110    780 + 180 + 232.5 = 1192.5
#   every pair alike     840 + 370 = 1210    780 + 180 + 155 = 1115
RECTANGLE = [("u_a", (0.0, 0.0)), ("u_b", (300.0, 0.0)),
             ("u_c", (0.0, 240.0)), ("u_d", (300.0, 240.0))]
LONG_SIDE = {frozenset(("u_a", "u_b")), frozenset(("u_c", "u_d"))}
SHORT_SIDE = {frozenset(("u_a", "u_c")), frozenset(("u_b", "u_d"))}


def test_critical_pairs_are_joined_first(libraries):
    """Partitions with critical paths between them are joined low in the tree.

    With heavy weights on the two long-side pairs only, the branches that
    separate them cost setup, and the specification's merge cost makes the
    long-side pairs siblings although they take 60 um more wire.
    """
    from cuamba_cts import trunk
    leaves = [leaf(name, location) for name, location in RECTANGLE]
    weights = {(0, 1): 90.0, (2, 3): 90.0}

    tree = trunk.build_tree(leaves, technology(libraries), BOUND_PS, pair_weights=weights)

    check_balanced(tree, leaves)
    assert sibling_leaves(tree) == LONG_SIDE


def test_uniform_weights_pair_the_short_side(libraries):
    """Without pair weights every pair weighs 1, and the shorter wire wins.

    The same rectangle with uniform weights costs least with the short-side
    pairs as siblings, so the long-side result above is due to the weights.
    """
    from cuamba_cts import trunk
    leaves = [leaf(name, location) for name, location in RECTANGLE]

    tree = trunk.build_tree(leaves, technology(libraries), BOUND_PS)

    check_balanced(tree, leaves)
    assert sibling_leaves(tree) == SHORT_SIDE
