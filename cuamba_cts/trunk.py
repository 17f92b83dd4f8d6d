# ------------------------------------------------------------------
# trunk.py  Leaves, balanced trees and their merges
# ------------------------------------------------------------------

from dataclasses import dataclass, field, replace

from . import merge as merging
from . import topology
from .errors import InfeasibleMerge
from .model import Pair, Subtree, manhattan


@dataclass
class Leaf:
    pin: str
    instance: str
    master: str
    kind: str
    location: tuple
    net: str
    delay: Pair
    cap: Pair
    mode: str = ""
    extrapolated: bool = False
    slope: Pair = Pair(0.0, 0.0)

    @property
    def subtree(self):
        return Subtree(self.location, self.delay, self.cap, self.pin, self.slope)


@dataclass
class TreeNode:
    leaf: Leaf = None
    left: "TreeNode" = None
    right: "TreeNode" = None
    merge: object = None
    tolerance_ps: float = 0.0

    @property
    def is_leaf(self):
        return self.leaf is not None

    @property
    def location(self):
        return self.leaf.location if self.is_leaf else self.merge.location

    @property
    def subtree(self):
        if self.is_leaf:
            return self.leaf.subtree
        return Subtree(self.merge.location, self.merge.delay, self.merge.cap,
                       slope=self.merge.slope)

    def leaves(self):
        if self.is_leaf:
            return [self.leaf]
        return self.left.leaves() + self.right.leaves()

    @property
    def first_instance(self):
        return min(leaf.instance for leaf in self.leaves())

    def children(self):
        return [] if self.is_leaf else [self.left, self.right]

    def nodes(self):
        yield self
        for child in self.children():
            yield from child.nodes()


# ------------------------------------------------------------------
# Topology cost
# ------------------------------------------------------------------

class _Estimator:
    """Merge cost of a topology, cached by subtree.

    A merge costs its wire (through legal area), the area of its balancing
    elements, any residual above the merge tolerance, and the setup slack
    that derate takes on the clock path its branches add below the merge
    point. A path between two partitions loses derate times the clock path
    that its two ends do not share, and a branch is unshared for exactly
    the pairs that have one leaf below it. A branch of delay d therefore
    costs d times the weight of the pairs it cuts, over the weight of every
    pair, times the derate and setup_weight_um. Pair weights come from
    pair_weights ({(i, j): weight} over leaf indices, i < j); without them,
    or when they are all zero, every pair of partition leaves weighs 1. A
    divider and a merge mux input count as the partition behind them, a
    register as none.
    """

    PARTITION_KINDS = ("partition", "divider", "merge")

    def __init__(self, leaves, tech, site_map=None, pair_weights=None):
        self.leaves = leaves
        self.tech = tech
        self.site_map = site_map
        self.cache = {}
        self.members = {}
        weights = {}
        for (i, j), weight in (pair_weights or {}).items():
            if weight > 0.0 and i != j:
                key = (min(i, j), max(i, j))
                weights[key] = weights.get(key, 0.0) + weight
        if not weights:
            kinds = [index for index, leaf in enumerate(leaves) if leaf.kind in self.PARTITION_KINDS]
            weights = {(i, j): 1.0 for i in kinds for j in kinds if i < j}
        self.weights = weights
        self.total = sum(weights.values())

    def leaf_set(self, node):
        if node.is_leaf:
            return frozenset((node.leaf,))
        key = node.key
        if key not in self.members:
            self.members[key] = self.leaf_set(node.left) | self.leaf_set(node.right)
        return self.members[key]

    def cut(self, members):
        return sum(weight for (i, j), weight in self.weights.items()
                   if (i in members) != (j in members))

    def setup_cost(self, a, b, result, children):
        if self.total == 0.0 or self.tech.setup_derate == 0.0:
            return 0.0
        delays = merging.branch_delays(a, b, result)
        unshared = sum(max(0.0, delay.slow) * self.cut(self.leaf_set(child))
                       for delay, child in zip(delays, children))
        return self.tech.setup_weight_um * self.tech.setup_derate * unshared / self.total

    def subtree(self, node):
        if node.is_leaf:
            return self.leaves[node.leaf].subtree, 0.0
        key = node.key
        if key not in self.cache:
            a, cost_a = self.subtree(node.left)
            b, cost_b = self.subtree(node.right)
            result = merging.estimate(a, b, self.tech)
            wire = result.wire_um
            if self.site_map is not None and self.site_map.max_unbuffered_um is not None:
                wire += self.site_map.route_length(a.location, b.location) - manhattan(a.location, b.location)
            cost = (wire + self.tech.area_weight_um * result.area_um2
                    + 100.0 * max(0.0, result.residual.max() - self.tech.tolerance_ps)
                    + self.setup_cost(a, b, result, (node.left, node.right)))
            self.cache[key] = (Subtree(result.location, result.delay, result.cap, slope=result.slope),
                               cost + cost_a + cost_b)
        return self.cache[key]

    def __call__(self, tree):
        return self.subtree(tree)[1]


# ------------------------------------------------------------------
# Building
# ------------------------------------------------------------------

def tolerance_ladder(tech, bound_ps):
    ladder = [tech.tolerance_ps]
    for step in (2.0, 4.0):
        value = tech.tolerance_ps * step
        if value < bound_ps / 2.0:
            ladder.append(value)
    ladder.append(max(bound_ps / 2.0, tech.tolerance_ps))
    return ladder


def merge_node(a, b, tech, bound_ps):
    """Merge at the merge tolerance, relaxed step by step when no combination meets it."""
    last = None
    for tolerance in tolerance_ladder(tech, bound_ps):
        trial = tech if tolerance == tech.tolerance_ps else _relaxed(tech, tolerance)
        try:
            return merging.merge(a.subtree, b.subtree, trial), tolerance
        except InfeasibleMerge as error:
            last = error
    raise last


_RELAXED = {}


def _relaxed(tech, tolerance):
    key = (id(tech), tolerance)
    if key not in _RELAXED:
        copy = replace(tech, tolerance_ps=tolerance, nominal_slew=tech.nominal_slew,
                       max_unbuffered_um=tech.max_unbuffered_um,
                       max_detour_um=tech.max_detour_um)
        _RELAXED[key] = copy
    return _RELAXED[key]


def build_tree(leaves, tech, bound_ps, site_map=None, k=2.0, m=6, pair_weights=None):
    """Topology by clustering and improvement, then two-corner merges bottom-up.

    pair_weights: {(i, j): weight} over leaf indices, the setup criticality
    of the paths between leaves i and j (see _Estimator).
    """
    if not leaves:
        raise ValueError("no leaves")
    if len(leaves) == 1:
        return TreeNode(leaf=leaves[0])
    estimator = _Estimator(leaves, tech, site_map, pair_weights)

    def combine(a, b):
        subtree = estimator.subtree(topology.Node(left=a, right=b, location=(0.0, 0.0)))[0]
        return subtree.location

    # The merging distance is the merge's own cost: its wire, detour
    # included, and the area of its balancing elements. Two subtrees whose
    # delays differ by more than a wire can balance are then merged late,
    # so that the delay cells that balance them stand once, on the path
    # that every leaf of the faster subtree shares, and not on each of its
    # branches, where derate on unshared clock path costs setup slack
    # between partitions.
    def distance(a, b):
        total = estimator.subtree(topology.Node(left=a, right=b, location=(0.0, 0.0)))[1]
        return total - estimator(a) - estimator(b)

    # A merge mux input of one mode is a leg of its own from the root, which
    # no other leaf shares, so that a correction on it moves that mode's
    # arrival alone. Such legs join the tree of the other leaves at its top.
    nodes = [topology.Node(leaf=index, location=leaf.location) for index, leaf in enumerate(leaves)]
    legs = [node for node in nodes if leaves[node.leaf].kind == "merge"]
    shared = [node for node in nodes if leaves[node.leaf].kind != "merge"]
    if not shared:
        shared, legs = legs[:1], legs[1:]
    shape = shared[0]
    if len(shared) > 1:
        shape = topology.improve(topology.cluster(shared, k, combine, distance), estimator, m)
    for leg in legs:
        shape = topology.Node(left=shape, right=leg, location=(0.0, 0.0))

    def realize(node):
        if node.is_leaf:
            return TreeNode(leaf=leaves[node.leaf])
        left = realize(node.left)
        right = realize(node.right)
        if right.first_instance < left.first_instance:
            left, right = right, left
        try:
            result, tolerance = merge_node(left, right, tech, bound_ps)
        except InfeasibleMerge:
            # top-level registers are reported and not balanced, so they
            # may hang on the partitions' subtree with any offset
            if all(leaf.kind == "register" for leaf in left.leaves()):
                result = merging.attach(left.subtree, right.subtree, tech)
            elif all(leaf.kind == "register" for leaf in right.leaves()):
                result = merging.attach(right.subtree, left.subtree, tech)
                result = replace(result, branches=(result.branches[1], result.branches[0]))
            else:
                raise
            tolerance = float("inf")
        return TreeNode(left=left, right=right, merge=result, tolerance_ps=tolerance)

    return realize(shape)
