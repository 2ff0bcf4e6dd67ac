"""Functional ECO patch of a routed netlist.

No tool computes the patch, so this script does. It reads the routed
database's own netlist (old) and the synthesis of the changed RTL (new), which
share the names of registers, macros and ports, and finds edits of the old
netlist after which every register input, macro input and output port computes
what the new netlist computes there:

- Endpoints that change are those in reach of the new registers whose function
  differs, decided by a SAT solver on the logic between registers.
- Where an old net computes what a new net would compute with the new
  registers at reset, some loads of the old net are moved onto the new net,
  built from copies of new gates. A move is kept where it mends endpoints on
  the simulation patterns and spoils none; the moves that mend the most go
  first.
- A copied gate whose function an old net already has is not copied: that old
  net is taken, but only once the solver has proved the two equal.
- Endpoints that no move mends get their cones copied.
- Every endpoint of the edited netlist is then proved equal to the new one by
  the solver. Where one differs, its counterexample joins the patterns and the
  search starts again; an edit that only simulation chose can therefore never
  stand.

The plan is written as Tcl for the layout tool, which applies it to the
database and checks the result again with 'check'.
"""
import argparse, copy, gzip, heapq, random, re, sys, time
from pysat.solvers import Cadical153

sys.setrecursionlimit(1000000)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = m.group(1)
            # find matching brace
            depth = 0; i = m.end() - 1
            while True:
                c = text[i]
                if c == '{': depth += 1
                elif c == '}':
                    depth -= 1
                    if depth == 0: break
                i += 1
            body = text[m.end():i]
            seq = bool(re.search(r'\b(ff|latch|statetable|memory)\s*\(', body)) or 'clock_gating_integrated_cell' in body
            pins = {}
            for pm in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                j = pm.end(); depth = 1; start = j
                # pin body up to its first nested group end is enough for direction/function
                seg = body[start:start + 4000]
                d = re.search(r'direction\s*:\s*"?(\w+)', seg)
                f = re.search(r'\bfunction\s*:\s*"([^"]*)"', seg.split('timing')[0] if 'timing' in seg else seg)
                pins[pm.group(1)] = (d.group(1) if d else None, f.group(1) if f else None)
            base = re.sub(r'_ASAP7_75t_\w+$', '', name)
            cells[base] = (seq, pins)
    return cells

TOK = re.compile(r'\s*([A-Za-z_][A-Za-z0-9_]*|[()!*+^&|\']|\S)')

def parse_function(text):
    toks = TOK.findall(text)
    pos = [0]
    def peek():
        return toks[pos[0]] if pos[0] < len(toks) else None
    def take():
        t = toks[pos[0]]; pos[0] += 1; return t
    def p_or():
        a = p_xor()
        while peek() in ('+', '|'):
            take(); a = ('or', a, p_xor())
        return a
    def p_xor():
        a = p_and()
        while peek() == '^':
            take(); a = ('xor', a, p_and())
        return a
    def p_and():
        a = p_not()
        while peek() in ('*', '&') or (peek() is not None and (peek() == '(' or peek() == '!' or re.match(r'\w', peek()))):
            if peek() in ('*', '&'): take()
            a = ('and', a, p_not())
        return a
    def p_not():
        if peek() == '!':
            take(); return ('not', p_not())
        a = p_atom()
        while peek() == "'":
            take(); a = ('not', a)
        return a
    def p_atom():
        t = take()
        if t == '(':
            a = p_or(); assert take() == ')'; return a
        if t in ('0', '1'):
            return ('const', int(t))
        return ('var', t)
    tree = p_or()
    assert pos[0] == len(toks), text
    return tree

def compile_tree(tree):
    """Python expression over dict v and mask M"""
    k = tree[0]
    if k == 'var': return "v[%r]" % tree[1]
    if k == 'const': return "M" if tree[1] else "0"
    if k == 'not': return "(M ^ %s)" % compile_tree(tree[1])
    op = {'and': '&', 'or': '|', 'xor': '^'}[k]
    return "(%s %s %s)" % (compile_tree(tree[1]), op, compile_tree(tree[2]))


class Lib:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.fn = {}
    def base(self, master):
        return re.sub(r'_ASAP7_75t_\w+$', '', master)
    def kind(self, master):
        b = self.base(master)
        if b not in self.cells: return 'leaf'
        seq, pins = self.cells[b]
        if seq: return 'leaf'
        if any(d == 'output' and not f for p, (d, f) in pins.items()): return 'leaf'
        ins = [p for p, (d, f) in pins.items() if d == 'input']
        outs = [p for p, (d, f) in pins.items() if d == 'output']
        if not ins: return 'tie'
        if b.startswith('BUF') or b.startswith('HB'): return 'buffer'
        return 'gate'
    def direction(self, master, pin):
        b = self.base(master)
        if b in self.cells:
            p = self.cells[b][1].get(pin)
            if p: return p[0]
        return None
    def function(self, master, pin):
        key = (self.base(master), pin)
        if key not in self.fn:
            seq, pins = self.cells[key[0]]
            f = pins[pin][1]
            tree = parse_function(f)
            self.fn[key] = (tree, eval("lambda v, M: " + compile_tree(tree)))
        return self.fn[key]


class Netlist:
    """A flat netlist: cells with pin connections, drivers and loads by net"""
    def __init__(self, path, lib):
        self.lib = lib
        self.cells = {}      # name -> [master, {pin: net}]
        self.driver = {}     # net -> ('cell', name, pin) | ('port', name) | ('const', v)
        self.loads = {}      # net -> [(name, pin)]
        self.inputs = []
        self.outputs = []
        self.alias = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        for st in text.split(';'):
            st = st.strip()
            m = re.match(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$', st, re.S)
            if m:
                d, hi, lo, names = m.groups()
                for n in names.split(','):
                    n = n.strip().lstrip('\\')
                    bits = [n] if hi is None else ['%s[%d]' % (n, b) for b in range(min(int(hi), int(lo)), max(int(hi), int(lo)) + 1)]
                    for b in bits:
                        (self.inputs if d == 'input' else self.outputs).append(b)
                continue
            m = re.match(r'^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$', st)
            if m:
                t, s = m.group(1).lstrip('\\'), m.group(2).lstrip('\\')
                self.alias[t] = s
                continue
            m = re.match(r'^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$', st, re.S)
            if not m: continue
            master, name, body = m.groups()
            if master in ('module', 'wire', 'reg', 'endmodule'): continue
            name = name.lstrip('\\')
            conns = {}
            for pin, val in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
                val = val.strip()
                if not val: continue
                if val.startswith('{'):
                    bits = [x.strip() for x in val.strip('{} ').split(',')]
                    idx = len(bits)
                    for b in bits:
                        idx -= 1
                        conns['%s[%d]' % (pin, idx)] = b.lstrip('\\').strip()
                else:
                    conns[pin] = val.lstrip('\\').strip()
            self.cells[name] = [master, conns]
        self.outputs_set = set(self.outputs)
        for p in self.inputs:
            self.driver[p] = ('port', p)
        for name, (master, conns) in self.cells.items():
            for pin, net in conns.items():
                m = re.match(r"^1'b([01])$", net)
                if m: self.driver[net] = ('const', int(m.group(1)))
                if self.pin_dir(master, pin) == 'output':
                    self.driver[net] = ('cell', name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def pin_dir(self, master, pin):
        d = self.lib.direction(master, pin)
        if d: return d
        # macros: outputs are the read data
        base = re.sub(r'\[\d+\]$', '', pin)
        return 'output' if base in ('rd_out', 'Q', 'QN', 'GCLK') else 'input'

    def kind(self, name):
        return self.lib.kind(self.cells[name][0])

    def resolve(self, net):
        seen = 0
        while net in self.alias and net not in self.driver:
            net = self.alias[net]; seen += 1
            if seen > 100: break
        return net

    def endpoints(self, clocks=('CLK', 'clk')):
        """(key, net): leaf inputs but clocks, and output ports"""
        eps = {}
        for name, (master, conns) in self.cells.items():
            if self.kind(name) != 'leaf': continue
            for pin, net in conns.items():
                if self.pin_dir(master, pin) == 'input' and pin not in clocks:
                    eps[name + '/' + pin] = net
        for p in self.outputs:
            eps['port/' + p] = p
        return eps


class Sim:
    """Values of every net over P patterns, one bit a pattern"""
    def __init__(self, nl, P, held, leafval):
        self.nl, self.P, self.M = nl, P, (1 << P) - 1
        self.held = held or {}
        self.leafval = leafval
        self.val = {}
        self.fixed = {}       # leaf key -> value held on all patterns

    def value(self, net):
        v = self.val.get(net)
        if v is not None: return v
        stack = [net]
        while stack:
            n = stack[-1]
            if n in self.val: stack.pop(); continue
            nl = self.nl
            d = nl.driver.get(n)
            if d is None and n in nl.alias:
                src = nl.alias[n]
                if src in self.val: self.val[n] = self.val[src]; stack.pop()
                else: stack.append(src)
                continue
            if d is None:
                self.val[n] = self.leafval('open ' + n); stack.pop(); continue
            if d[0] == 'port':
                if d[1] in self.held: self.val[n] = self.M if self.held[d[1]] else 0
                else: self.val[n] = self.leafval('port ' + d[1])
                stack.pop(); continue
            if d[0] == 'const':
                self.val[n] = self.M if d[1] else 0; stack.pop(); continue
            name, pin = d[1], d[2]
            master, conns = nl.cells[name]
            k = nl.lib.kind(master)
            if k == 'leaf':
                lk = 'leaf %s %s' % (name, pin)
                fx = self.fixed
                self.val[n] = (self.M if fx[lk] else 0) if lk in fx else self.leafval(lk); stack.pop(); continue
            ins = [(p, x) for p, x in conns.items() if nl.pin_dir(master, p) != 'output']
            missing = [x for p, x in ins if x not in self.val]
            if missing:
                stack.extend(missing); continue
            v = {p: self.val[x] for p, x in ins}
            if k == 'buffer':
                self.val[n] = v[ins[0][0]]
            else:
                self.val[n] = nl.lib.function(master, pin)[1](v, self.M)
            stack.pop()
        return self.val[net]


class Cnf:
    """Tseitin encoding of netlist nets on shared leaf variables"""
    def __init__(self, solver, held):
        self.s = solver
        self.n = 1            # variable 1 is constant true
        self.s.add_clause([1])
        self.leafvar = {}
        self.var = {}         # (tag, net) -> literal
        self.held = held
        self.fixed = {}       # tag -> {leaf key: bool}
    def new(self):
        self.n += 1; return self.n
    def leaf(self, key):
        if key not in self.leafvar: self.leafvar[key] = self.new()
        return self.leafvar[key]
    def tree(self, t, v):
        k = t[0]
        if k == 'var': return v[t[1]]
        if k == 'const': return 1 if t[1] else -1
        if k == 'not': return -self.tree(t[1], v)
        a = self.tree(t[1], v); b = self.tree(t[2], v); o = self.new(); s = self.s
        if k == 'and':
            s.add_clause([-o, a]); s.add_clause([-o, b]); s.add_clause([o, -a, -b])
        elif k == 'or':
            s.add_clause([o, -a]); s.add_clause([o, -b]); s.add_clause([-o, a, b])
        else:
            s.add_clause([-o, a, b]); s.add_clause([-o, -a, -b]); s.add_clause([o, -a, b]); s.add_clause([o, a, -b])
        return o
    def lit(self, tag, nl, net):
        """literal of a net of a netlist read under a tag"""
        key = (tag, net)
        if key in self.var: return self.var[key]
        stack = [net]
        while stack:
            n = stack[-1]
            if (tag, n) in self.var: stack.pop(); continue
            d = nl.driver.get(n)
            if d is None and n in nl.alias:
                src = nl.alias[n]
                if (tag, src) in self.var: self.var[(tag, n)] = self.var[(tag, src)]; stack.pop()
                else: stack.append(src)
                continue
            if d is None:
                self.var[(tag, n)] = self.leaf('open ' + n); stack.pop(); continue
            if d[0] == 'port':
                self.var[(tag, n)] = (1 if self.held[d[1]] else -1) if d[1] in self.held else self.leaf('port ' + d[1])
                stack.pop(); continue
            if d[0] == 'const':
                self.var[(tag, n)] = 1 if d[1] else -1; stack.pop(); continue
            name, pin = d[1], d[2]
            master, conns = nl.cells[name]
            k = nl.lib.kind(master)
            if k == 'leaf':
                lk = 'leaf %s %s' % (name, pin)
                fx = self.fixed.get(tag, {})
                self.var[(tag, n)] = (1 if fx[lk] else -1) if lk in fx else self.leaf(lk); stack.pop(); continue
            ins = [(p, x) for p, x in conns.items() if nl.pin_dir(master, p) != 'output']
            missing = [x for p, x in ins if (tag, x) not in self.var]
            if missing:
                stack.extend(missing); continue
            v = {p: self.var[(tag, x)] for p, x in ins}
            if k == 'buffer':
                self.var[(tag, n)] = v[ins[0][0]]
            else:
                self.var[(tag, n)] = self.tree(nl.lib.function(master, pin)[0], v)
            stack.pop()
        return self.var[key]
    def differ(self, a, b):
        """a model in which literals a and b differ, or None"""
        if a == b: return None
        d = self.new(); s = self.s
        s.add_clause([-d, a, b]); s.add_clause([-d, -a, -b])
        if s.solve(assumptions=[d]):
            model = s.get_model()
            return {k: model[v - 1] > 0 for k, v in self.leafvar.items() if v - 1 < len(model)}
        return None


def tfo_leaves_endpoints(nl, start_nets):
    """endpoint keys structurally reached from nets"""
    seen = set(); stack = list(start_nets); eps = set()
    rev_alias = {}
    for t, s in nl.alias.items(): rev_alias.setdefault(s, []).append(t)
    while stack:
        n = stack.pop()
        if n in seen: continue
        seen.add(n)
        if n in nl.outputs_set: eps.add('port/' + n)
        stack.extend(rev_alias.get(n, []))
        for name, pin in nl.loads.get(n, []):
            master, conns = nl.cells[name]
            if nl.lib.kind(master) == 'leaf':
                eps.add(name + '/' + pin)
            else:
                for p, x in conns.items():
                    if nl.pin_dir(master, p) == 'output': stack.append(x)
    return eps, seen

class Patterns:
    """Leaf values shared by all netlists: random words, then counterexamples"""
    def __init__(self, P, seed=0):
        self.P = P; self.seed = seed; self.extra = []   # list of dicts leafkey->bool
        self.cache = {}
    def value(self, key):
        v = self.cache.get(key)
        if v is None:
            rng = random.Random('%d %s' % (self.seed, key))
            v = 0
            for w in range(self.P // 64):
                a, b, c = rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(64)
                mode = w % 4
                bits = a & b & c if mode == 0 else (a | b | c if mode == 1 else a)
                v = (v << 64) | bits
            for i, cex in enumerate(self.extra):
                bit = cex.get(key)
                if bit is None: bit = rng.getrandbits(1)
                v |= int(bit) << (self.P + i)
            self.cache[key] = v
        return v
    def width(self):
        return self.P + len(self.extra)
    def add(self, cex):
        self.extra.append(cex); self.cache = {}


def outputs_of(nl, name):
    m, c = nl.cells[name]
    return [(p, x) for p, x in c.items() if nl.pin_dir(m, p) == 'output']

def inputs_of(nl, name):
    m, c = nl.cells[name]
    return [(p, x) for p, x in c.items() if nl.pin_dir(m, p) != 'output']


class Edit:
    """The old netlist with cells added and loads moved"""
    def __init__(self, old):
        self.nl = copy.copy(old)
        self.nl.cells = dict(old.cells)
        self.nl.driver = dict(old.driver)
        self.nl.loads = {k: list(v) for k, v in old.loads.items()}
        self.added = []          # new cell names
        self.copy_of = {}        # new netlist net -> edited net built for it
        self.moves = []          # (old net, edited net, [(cell, pin)])
        self.rewired = set()     # load pins of old cells that were moved
        self.count = 0
    def add_cell(self, master, conns, name=None):
        self.count += 1
        name = name or 'eco_%d' % self.count
        self.nl.cells[name] = [master, dict(conns)]
        for p, x in conns.items():
            if self.nl.pin_dir(master, p) == 'output': self.nl.driver[x] = ('cell', name, p)
            else: self.nl.loads.setdefault(x, []).append((name, p))
        self.added.append(name)
        return name
    def added_set(self):
        return set(self.added)
    def reconnect(self, cell, pin, net):
        m, c = self.nl.cells[cell]
        c = dict(c); oldnet = c[pin]; c[pin] = net
        self.rewired.add((cell, pin))
        self.nl.cells[cell] = [m, c]
        self.nl.loads[oldnet] = [l for l in self.nl.loads[oldnet] if l != (cell, pin)]
        self.nl.loads.setdefault(net, []).append((cell, pin))


def levels(nl):
    """logic depth of every driven net, leaves at 0"""
    lv = {}
    def get(n):
        if n in lv: return lv[n]
        stack = [n]
        while stack:
            m = stack[-1]
            if m in lv: stack.pop(); continue
            d = nl.driver.get(m)
            if d is None and m in nl.alias:
                s = nl.alias[m]
                if s in lv: lv[m] = lv[s]; stack.pop()
                else: stack.append(s)
                continue
            if d is None or d[0] != 'cell' or nl.lib.kind(nl.cells[d[1]][0]) == 'leaf':
                lv[m] = 0; stack.pop(); continue
            ins = [x for p, x in inputs_of(nl, d[1])]
            miss = [x for x in ins if x not in lv]
            if miss: stack.extend(miss); continue
            lv[m] = 1 + max([lv[x] for x in ins] or [0]); stack.pop()
        return lv[n]
    for n in list(nl.driver): get(n)
    return lv, get


class Engine:
    def __init__(self, old, new, held, fresh, eps_changed, patterns, log=print):
        self.old, self.new, self.held = old, new, held
        self.fresh = set(fresh)
        self.pat = patterns
        self.log = log
        self.E = Edit(old)
        self.eo = old.endpoints(); self.en = new.endpoints()
        self.changed = list(eps_changed)
        self.rev_alias_old = {}
        for t, s in old.alias.items(): self.rev_alias_old.setdefault(s, []).append(t)
        self.resim_all()
        self.nlv, _ = levels(new)
        self.proofs = {}
        self.tainted = set()
        self.twin_misses = 0

    def resim_all(self):
        W = self.pat.width()
        self.W, self.M = W, (1 << W) - 1
        self.sn = Sim(self.new, W, self.held, leafval=self.pat.value)
        self.so = Sim(self.old, W, self.held, leafval=self.pat.value)
        self.se = Sim(self.E.nl, W, self.held, leafval=self.pat.value)
        self.elv, self.elv_get = levels(self.E.nl)

    def target(self, key):
        return self.sn.value(self.en[key])

    def ep_net(self, key):
        if key.startswith('port/'):
            return self.E.nl.resolve(key[5:]) if key[5:] not in self.E.nl.driver else key[5:]
        cell, pin = key.rsplit('/', 1)
        return self.E.nl.cells[cell][1][pin]

    def wrong_endpoints(self):
        w = []
        for k in self.changed:
            if k.split('/')[0] not in self.E.nl.cells and not k.startswith('port/'):
                w.append(k); continue
            if self.se.value(self.ep_net(k)) != self.target(k): w.append(k)
        return w

    def tfo(self, net, pins=None):
        """gates and endpoints reached from net (or from the given load pins)"""
        nl = self.E.nl
        gates = {}; eps = set(); seen = set()
        stack = []
        first = pins if pins is not None else nl.loads.get(net, [])
        def visit_loads(lds):
            for name, pin in lds:
                m, c = nl.cells[name]
                if nl.lib.kind(m) == 'leaf':
                    eps.add(name + '/' + pin)
                else:
                    for p, x in outputs_of(nl, name):
                        gates[x] = (name, p); stack.append(x)
        visit_loads(first)
        if pins is None and net in nl.outputs_set: eps.add('port/' + net)
        while stack:
            n = stack.pop()
            if n in seen: continue
            seen.add(n)
            if n in nl.outputs_set: eps.add('port/' + n)
            for t in self.rev_alias_old.get(n, []):
                if t in nl.outputs_set: eps.add('port/' + t)
            visit_loads(nl.loads.get(n, []))
        return gates, eps

    def resim(self, net, value, pins=None):
        """endpoint values with the loads (or pins) of net seeing value"""
        nl = self.E.nl; se = self.se
        gates, eps = self.tfo(net, pins)
        pinset = set(pins) if pins is not None else None
        newval = {}
        order = sorted(gates.items(), key=lambda kv: self.elv_get(kv[0]))
        for out, (name, p) in order:
            m, c = nl.cells[name]
            v = {}
            for ip, x in inputs_of(nl, name):
                if x == net and (pinset is None or (name, ip) in pinset): v[ip] = value
                elif x in newval: v[ip] = newval[x]
                else: v[ip] = se.value(x)
            k = nl.lib.kind(m)
            if k == 'buffer': newval[out] = list(v.values())[0]
            else: newval[out] = nl.lib.function(m, p)[1](v, self.M)
        res = {}
        for e in eps:
            if e.startswith('port/'):
                x = nl.resolve(e[5:]); res[e] = newval.get(x, newval.get(e[5:], se.value(e[5:]) if e[5:] != net else value))
            else:
                cell, pin = e.rsplit('/', 1)
                x = nl.cells[cell][1][pin]
                if x == net and (pinset is None or (cell, pin) in pinset): res[e] = value
                else: res[e] = newval.get(x, se.value(x))
        # the endpoint pins directly on net
        return res, set(gates)

    def wanted(self, key):
        if key in self.en and not (key.startswith('port/') and key[5:].startswith('scan_out')):
            return self.target(key)
        # endpoints the new netlist lacks (scan pins): keep the old value
        if key.startswith('port/'):
            return self.so.value(self.old.resolve(key[5:]) if key[5:] not in self.old.driver else key[5:])
        cell, pin = key.rsplit('/', 1)
        if cell in self.old.cells: return self.so.value(self.old.cells[cell][1][pin])
        return None

    def proven_equal(self, y, x):
        key = (y, x)
        if key not in self.proofs:
            if not hasattr(self, 'pcnf'):
                self.psolver = Cadical153(); self.pcnf = Cnf(self.psolver, self.held)
            self.proofs[key] = self.pcnf.differ(self.pcnf.lit('new', self.new, y), self.pcnf.lit('old', self.old, x)) is None
            if not self.proofs[key]: self.twin_misses += 1
        return self.proofs[key]

    def index_values(self):
        self.byval = {}
        for n in list(self.E.nl.driver):
            self.byval.setdefault(self.se.value(n), []).append(n)

    def informative(self, v):
        ones = bin(v).count('1')
        return min(ones, self.W - ones) >= self.W // 128

    def build(self, y, forbid=frozenset()):
        """an edited net that carries new net y"""
        new, E = self.new, self.E
        if y in E.copy_of: return E.copy_of[y]
        d = new.driver.get(y)
        if d is None and y in new.alias: return self.build(new.alias[y], forbid)
        yv = self.sn.value(y)
        if d is not None and d[0] == 'cell' and d[1] in self.fresh:
            pass
        elif d is not None and d[0] in ('port',):
            E.copy_of[y] = d[1] if d[1] in E.nl.driver else y
            return E.copy_of[y]
        else:
            for x in self.byval.get(yv, []):
                if x not in forbid and x in self.old.driver and x not in self.tainted and self.proven_equal(y, x):
                    E.copy_of[y] = x
                    return x
        if d is None: raise RuntimeError('no driver for new net ' + y)
        if d[0] == 'const':
            net = 'eco_net_%d' % (E.count + 1)
            E.add_cell('TIEHIx1_ASAP7_75t_L' if d[1] else 'TIELOx1_ASAP7_75t_L', {'H' if d[1] else 'L': net})
            E.copy_of[y] = net; return net
        name, pin = d[1], d[2]
        master, conns = new.cells[name]
        k = new.lib.kind(master)
        if k == 'leaf':
            if name in self.fresh:
                outs = {}
                for p, x in outputs_of(new, name):
                    outs[p] = 'eco_net_%d_%s' % (E.count + 1, p)
                    E.copy_of[x] = outs[p]
                conns2 = dict(outs)
                cell = E.add_cell(master, conns2, name)
                self.fresh_copy[name] = cell
                for p, x in inputs_of(new, name):
                    if p in ('CLK', 'clk'):
                        net = '__clock__'
                        self.clock_of[name] = self.clock_source(x)
                    else:
                        net = self.build(x, forbid)
                    E.nl.cells[cell][1][p] = net
                    E.nl.loads.setdefault(net, []).append((cell, p))
                return E.copy_of[y]
            # a register or macro both netlists have
            oc = self.old.cells.get(name)
            if oc is None: raise RuntimeError('old netlist lacks leaf ' + name)
            E.copy_of[y] = oc[1][pin]; return oc[1][pin]
        if k == 'buffer':
            return self.build(inputs_of(new, name)[0][1], forbid)
        ins = {}
        for p, x in inputs_of(new, name):
            ins[p] = self.build(x, forbid)
        outs = {}
        for p, x in outputs_of(new, name):
            outs[p] = 'eco_net_%d_%s' % (E.count + 1, p)
        cell = E.add_cell(master, {**ins, **outs})
        for p, x in outputs_of(new, name):
            E.copy_of[x] = outs[p]
        return E.copy_of[y]

    def clock_source(self, net):
        """the port or clock gate output behind a clock net of the new netlist"""
        new = self.new
        for _ in range(256):
            net = new.resolve(net)
            d = new.driver.get(net)
            if d is None: break
            if d[0] == 'port': return '{port %s}' % tcl_word(d[1])
            if d[0] == 'cell' and new.kind(d[1]) == 'buffer':
                net = inputs_of(new, d[1])[0][1]; continue
            if d[0] == 'cell': return '{cell %s %s}' % (tcl_word(d[1]), d[2])
            break
        raise RuntimeError('eco: no clock source for %s' % net)

    def evaluate(self, x, y, inv, wrong, max_loads):
        """load pins of old net x that new net y (inverted or not) mends,
        with the number of endpoints mended and the gates reached"""
        want = self.sn.value(y) ^ (self.M if inv else 0)
        loads = self.E.nl.loads.get(x, [])
        if not loads or len(loads) > max_loads: return 0, [], set()
        good = []
        for ld in loads:
            res, _ = self.resim(x, want, [ld])
            mended = spoiled = 0
            for e, v in res.items():
                w = self.wanted(e)
                if w is None: continue
                if e in wrong: mended += (v == w)
                else: spoiled += (v != w)
            if mended and not spoiled: good.append(ld)
        if not good: return 0, [], set()
        res, gates = self.resim(x, want, good)
        mended = 0
        for e, v in res.items():
            w = self.wanted(e)
            if w is None: continue
            if e in wrong: mended += (v == w)
            elif v != w: return 0, [], set()
        return mended, good, gates

    def search(self, max_loads=64, tries=6):
        import heapq
        E = self.E
        self.fresh_copy = {}
        self.clock_of = {}
        fx = {}
        for n in self.fresh:
            m, c = self.new.cells[n]
            for p, x in c.items():
                if self.new.pin_dir(m, p) == 'output': fx['leaf %s %s' % (n, p)] = (p == 'QN')
        s0 = Sim(self.new, self.W, self.held, leafval=self.pat.value); s0.fixed = fx
        _, region = tfo_leaves_endpoints(self.new, [x for n in self.fresh for p, x in outputs_of(self.new, n)])
        fresh_nets = sorted([y for y in region if y in self.new.driver and self.new.driver[y][0] == 'cell'
                             and self.new.lib.kind(self.new.cells[self.new.driver[y][1]][0]) == 'gate'],
                            key=lambda y: (self.nlv.get(y, 0), y))
        wrong = set(self.wrong_endpoints())
        self.log('search: %d endpoints wrong at the start, %d fresh nets' % (len(wrong), len(fresh_nets)))
        self.index_values()
        heap = []
        for y in fresh_nets:
            y0 = s0.value(y)
            if not self.informative(y0): continue
            for inv in (0, 1):
                key = y0 ^ (self.M if inv else 0)
                for x in self.byval.get(key, [])[:tries]:
                    if x.startswith('eco_'): continue
                    score, good, gates = self.evaluate(x, y, inv, wrong, max_loads)
                    if score: heapq.heappush(heap, (-score, self.nlv.get(y, 0), x, y, inv))
        self.log('search: %d candidate moves' % len(heap))
        while heap and wrong:
            negscore, lvl, x, y, inv = heapq.heappop(heap)
            score, good, gates = self.evaluate(x, y, inv, wrong, max_loads)
            if not score: continue
            if heap and score < -heap[0][0]:
                heapq.heappush(heap, (-score, lvl, x, y, inv)); continue
            forbid = set(gates) | {x}
            d = self.new.driver.get(y)
            if inv and d and d[0] == 'cell' and self.new.lib.base(self.new.cells[d[1]][0]).startswith('INV'):
                # the inverse of an inverter's output is its input
                net = self.build(inputs_of(self.new, d[1])[0][1], forbid)
            else:
                net = self.build(y, forbid)
                if inv:
                    out = 'eco_net_%d_Y' % (E.count + 1)
                    E.add_cell('INVx1_ASAP7_75t_L', {'A': net, 'Y': out})
                    net = out
            loads = len(E.nl.loads.get(x, []))
            for cell, pin in good:
                E.reconnect(cell, pin, net)
            self.tainted |= set(gates)
            E.moves.append((x, net, good, y, inv))
            self.resim_all(); self.index_values()
            wrong = set(self.wrong_endpoints())
            self.log('move: %s -> %s%s on %d of %d loads, %d mended, %d wrong left, %d cells added' % (
                x, '!' if inv else '', y, len(good), loads, score, len(wrong), len(E.added)))
        return wrong

    def copy_cones(self, wrong):
        E = self.E
        for k in sorted(wrong):
            if k.startswith('port/'):
                raise RuntimeError('output port changed: ' + k)
            cell, pin = k.rsplit('/', 1)
            if cell in self.fresh:
                if cell not in self.fresh_copy:
                    self.build([x for p, x in outputs_of(self.new, cell)][0])
                continue
            net = self.build(self.en[k])
            E.reconnect(cell, pin, net)
            self.tainted.add(net)
            self.resim_all(); self.index_values()
        return set(self.wrong_endpoints())


    def verify(self, keys, limit=None):
        """endpoints whose edited function differs from the new one, each with a
        counterexample"""
        s = Cadical153(); cnf = Cnf(s, self.held)
        bad = {}
        for k in keys:
            w = self.en.get(k)
            if k.split('/')[0] not in self.E.nl.cells and not k.startswith('port/'):
                raise RuntimeError('endpoint %s missing in the edited netlist' % k)
            if w is None:
                # scan pins: the edited netlist keeps the old function
                if k.startswith('port/'): a = cnf.lit('old', self.old, k[5:])
                else:
                    c, p = k.rsplit('/', 1); a = cnf.lit('old', self.old, self.old.cells[c][1][p])
            else:
                a = cnf.lit('new', self.new, w)
            b = cnf.lit('edit', self.E.nl, self.ep_net(k))
            m = cnf.differ(a, b)
            if m is not None:
                bad[k] = m
                if limit and len(bad) >= limit: break
        s.delete()
        return bad


def tcl_word(text):
    return '{%s}' % text


def netref(eng, net):
    """a net of the edited netlist as the layout script finds it in the database"""
    E, old = eng.E, eng.old
    d = E.nl.driver.get(net)
    if d is None and net in old.alias:
        return netref(eng, old.resolve(net))
    if d is None:
        raise RuntimeError('eco: no driver for %s' % net)
    if d[0] == 'cell' and d[1] in E.added_set():
        return '{new %s}' % net
    if d[0] == 'cell':
        return '{old cell %s %s}' % (tcl_word(d[1]), d[2])
    if d[0] == 'port':
        return '{old port %s}' % tcl_word(d[1])
    raise RuntimeError('eco: a constant net %s in the plan' % net)


def write_plan(eng, path, stats):
    E = eng.E
    lines = ['# Generated by flow/lib/eco_patch.py: the edits that bring the changed RTL',
             '# into the routed netlist. Each is a list: cell NAME MASTER {PIN NET ..},',
             '# or load CELL PIN NET, where NET is {old cell NAME PIN}, {old port NAME},',
             '# {new NAME} (made by a cell of the plan) or {clock port|cell ..}, the root',
             '# of the clock tree that a new register joins.']
    for k, v in stats.items():
        lines.append('# %s: %s' % (k, v))
    for name in E.added:
        master, conns = E.nl.cells[name]
        def ref(p, x):
            if x == '__clock__': return '{clock %s}' % eng.clock_of[name][1:-1]
            return netref(eng, x) if E.nl.pin_dir(master, p) != 'output' else '{new %s}' % x
        pins = ' '.join('%s %s' % (p, ref(p, x)) for p, x in sorted(conns.items()))
        lines.append('lappend ::eco::plan [list cell %s %s {%s}]' % (tcl_word(name), master, pins))
    for cell, pin in sorted(E.rewired):
        net = E.nl.cells[cell][1][pin]
        lines.append('lappend ::eco::plan [list load %s %s %s]' % (tcl_word(cell), pin, netref(eng, net)))
    open(path, 'w').write('\n'.join(lines) + '\n')


def read_libraries(paths):
    return Lib(paths)


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('mode', choices=['plan', 'check'])
    ap.add_argument('--old', required=True, help='the routed netlist (plan) or the edited one (check)')
    ap.add_argument('--new', required=True, help='the synthesis of the changed RTL')
    ap.add_argument('--lib', action='append', required=True)
    ap.add_argument('--held', action='append', default=[], help='PORT=VALUE held on every pattern')
    ap.add_argument('--ignore', action='append', default=[], help='output ports left out, as patterns')
    ap.add_argument('--patterns', type=int, default=4096)
    ap.add_argument('--rounds', type=int, default=8)
    ap.add_argument('--plan')
    a = ap.parse_args()
    t0 = time.time()
    log = lambda text: print('eco_patch: ' + text, flush=True)
    lib = read_libraries(a.lib)
    old = Netlist(a.old, lib); new = Netlist(a.new, lib)
    held = {h.split('=')[0]: int(h.split('=')[1]) for h in a.held}
    ignored = lambda key: key.startswith('port/') and any(re.fullmatch(p.replace('*', '.*'), key[5:]) for p in a.ignore)
    log('%d cells in the old netlist, %d in the new one' % (len(old.cells), len(new.cells)))
    eo, en = old.endpoints(), new.endpoints()
    if a.mode == 'check':
        missing = [k for k in en if k not in eo and not ignored(k)]
        s = Cadical153(); cnf = Cnf(s, held)
        differ = [k for k in sorted(en) if not ignored(k) and k in eo
                  and cnf.differ(cnf.lit('old', old, eo[k]), cnf.lit('new', new, en[k])) is not None]
        log('%d endpoints compared by the solver, %d differ, %d missing' % (len(en), len(differ), len(missing)))
        for k in (differ + missing)[:20]:
            log('differs: ' + k)
        sys.exit(1 if differ or missing else 0)
    lost = [n for n in old.cells if old.kind(n) == 'leaf' and n not in new.cells]
    if lost:
        raise SystemExit('eco_patch: the new netlist lacks %d registers or macros, such as %s' % (len(lost), lost[0]))
    fresh = sorted(n for n in new.cells if new.kind(n) == 'leaf' and n not in old.cells)
    fresh_nets = [x for n in fresh for p, x in outputs_of(new, n)]
    candidates, _ = tfo_leaves_endpoints(new, fresh_nets)
    s = Cadical153(); cnf = Cnf(s, held)
    changed = [k for k in sorted(candidates) if not ignored(k) and
               (k not in eo or cnf.differ(cnf.lit('old', old, eo[k]), cnf.lit('new', new, en[k])) is not None)]
    s.delete()
    log('%d new registers; %d endpoints in their reach, %d of them changed' % (len(fresh), len(candidates), len(changed)))
    pat = Patterns(a.patterns)
    first = Engine(old, new, held, fresh, changed, pat, log)
    cex = first.verify([k for k in changed if k in eo])
    for k in sorted(cex):
        pat.add(cex[k])
    log('%d counterexamples of the changed endpoints join %d random patterns' % (len(cex), a.patterns))
    for round_ in range(a.rounds):
        eng = Engine(old, new, held, fresh, changed, pat, log)
        wrong = eng.search()
        if wrong:
            log('%d endpoints left to copies of their cones' % len(wrong))
        wrong = eng.copy_cones(wrong)
        bad = eng.verify([k for k in en if not ignored(k)])
        log('round %d: %d patterns, %d cells added, %d loads moved, %d endpoints differ by the solver' % (
            round_, pat.width(), len(eng.E.added), len(eng.E.rewired), len(bad)))
        if not bad:
            stats = {'endpoints changed': len(changed), 'new registers': len(fresh),
                     'cells added': len(eng.E.added), 'loads moved': len(eng.E.rewired),
                     'moves': len(eng.E.moves), 'patterns': pat.width(), 'rounds': round_ + 1}
            write_plan(eng, a.plan, stats)
            log('plan written: %s; %.0f s' % (', '.join('%s %s' % kv for kv in stats.items()), time.time() - t0))
            return
        for k in sorted(bad):
            pat.add(bad[k])
    raise SystemExit('eco_patch: no exact patch after %d rounds' % a.rounds)


if __name__ == '__main__':
    main()
