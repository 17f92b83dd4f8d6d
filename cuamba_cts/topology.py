# ------------------------------------------------------------------
# topology.py  Clustering topology for the clock trunk
# ------------------------------------------------------------------

from itertools import combinations

from .model import manhattan


class Node:
    """Binary tree node: a leaf holds the index of its point."""

    __slots__ = ("left", "right", "leaf", "location", "_key")

    def __init__(self, leaf=None, left=None, right=None, location=None):
        if leaf is None and (left is None or right is None):
            raise ValueError("an internal node needs two children")
        self.leaf = leaf
        self.left = left
        self.right = right
        if location is None and leaf is None:
            location = _midpoint(left.location, right.location)
        self.location = location
        self._key = None

    @property
    def is_leaf(self):
        return self.leaf is not None

    @property
    def children(self):
        return () if self.is_leaf else (self.left, self.right)

    @property
    def key(self):
        """Nested tuple of leaf indices, with the children in a canonical order."""
        if self._key is None:
            if self.is_leaf:
                self._key = self.leaf
            else:
                self._key = tuple(sorted((self.left.key, self.right.key), key=_order))
        return self._key

    def leaves(self):
        if self.is_leaf:
            return [self.leaf]
        return self.left.leaves() + self.right.leaves()

    def nodes(self):
        yield self
        if not self.is_leaf:
            yield from self.left.nodes()
            yield from self.right.nodes()

    def internal_nodes(self):
        return [node for node in self.nodes() if not node.is_leaf]

    def as_tuple(self):
        if self.is_leaf:
            return self.leaf
        return (self.left.as_tuple(), self.right.as_tuple())

    def __len__(self):
        return len(self.leaves())

    def __iter__(self):
        return iter(self.children)

    def __eq__(self, other):
        return isinstance(other, Node) and self.key == other.key

    def __hash__(self):
        return hash(self.key)

    def __repr__(self):
        return f"Node({self.as_tuple()!r})"


def _order(key):
    return repr(key)


def _midpoint(p, q):
    return ((p[0] + q[0]) / 2.0, (p[1] + q[1]) / 2.0)


def leaf_nodes(points):
    return [Node(leaf=index, location=(float(point[0]), float(point[1])))
            for index, point in enumerate(points)]


# ------------------------------------------------------------------
# Clustering of "A Clustering-Based Optimization Algorithm in
# Zero-Skew Routings", section IV
# ------------------------------------------------------------------

def _rounds(count, k):
    # s(1, |K|/k, |K|-1)
    wanted = count / k
    if wanted <= 1:
        return 1
    if wanted >= count - 1:
        return count - 1
    return int(wanted)


def cluster(points, k=2.0, combine=None, distance=None):
    """Binary tree over the points, merged in rounds of independent nearest pairs.

    combine(a, b) returns the location of the node that merges a and b; the
    default is the midpoint, as for an equal-delay merge. distance(a, b) is
    the merging distance of two nodes; the default is the Manhattan distance
    of their locations, which is the zero-skew merging wire of two subtrees
    of equal delay.
    """
    if k <= 1:
        raise ValueError("k must be greater than 1")
    nodes = points if points and isinstance(points[0], Node) else leaf_nodes(points)
    if not nodes:
        raise ValueError("no points to cluster")
    active = list(nodes)
    while len(active) > 1:
        # nearest-neighbour graph, ties to the lowest index
        edges = []
        for i, node in enumerate(active):
            best = None
            for j, other in enumerate(active):
                if i == j:
                    continue
                if distance is None:
                    length = manhattan(node.location, other.location)
                else:
                    length = distance(node, other)
                if best is None or length < best[0]:
                    best = (length, j)
            edges.append((best[0], min(i, best[1]), max(i, best[1])))
        edges.sort()

        merged = set()
        created = []
        for _, i, j in edges[:_rounds(len(active), k)]:
            if i in merged or j in merged:
                continue
            merged.update((i, j))
            a, b = active[i], active[j]
            location = combine(a, b) if combine else None
            if isinstance(location, Node):
                created.append(location)
            else:
                created.append(Node(left=a, right=b, location=location))
        active = [node for index, node in enumerate(active) if index not in merged] + created
    return active[0]


# ------------------------------------------------------------------
# Improvement of section V
# ------------------------------------------------------------------

def _frontier(node, m):
    frontier = [node]
    while len(frontier) < m:
        for index, item in enumerate(frontier):
            if not item.is_leaf:
                frontier[index:index + 1] = [item.left, item.right]
                break
        else:
            break
    return frontier


def all_trees(parts):
    """Every binary tree with the given subtrees as its leaves, each shape once."""
    if len(parts) == 1:
        return [parts[0]]
    first, rest = parts[0], parts[1:]
    trees = []
    for size in range(0, len(rest)):
        for chosen in combinations(range(len(rest)), size):
            left = [first] + [rest[i] for i in chosen]
            right = [rest[i] for i in range(len(rest)) if i not in chosen]
            for left_tree in all_trees(left):
                for right_tree in all_trees(right):
                    trees.append(Node(left=left_tree, right=right_tree))
    return trees


def _replace(tree, path, subtree):
    if not path:
        return subtree
    step = path[0]
    if step == 0:
        return Node(left=_replace(tree.left, path[1:], subtree), right=tree.right)
    return Node(left=tree.left, right=_replace(tree.right, path[1:], subtree))


def _paths(tree, prefix=()):
    if tree.is_leaf:
        return
    yield prefix
    yield from _paths(tree.left, prefix + (0,))
    yield from _paths(tree.right, prefix + (1,))


def _at(tree, path):
    for step in path:
        tree = tree.left if step == 0 else tree.right
    return tree


def improve(tree, cost, m=6, limit=500):
    """Exhaustive re-pairing of every subtree with up to m leaves while the cost drops."""
    best_cost = cost(tree)
    for _ in range(limit):
        changed = False
        for path in list(_paths(tree)):
            node = _at(tree, path)
            frontier = _frontier(node, m)
            if len(frontier) < 3:
                continue
            best_tree = None
            for candidate in all_trees(frontier):
                if candidate.key == node.key:
                    continue
                trial = _replace(tree, path, candidate)
                value = cost(trial)
                if value < best_cost - 1e-9:
                    best_cost = value
                    best_tree = trial
            if best_tree is not None:
                tree = best_tree
                changed = True
                break
        if not changed:
            break
    return tree
