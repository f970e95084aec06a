from pyosys import libyosys as ys


def name(text):
    return ys.IdString(text)


class Metastable(ys.Pass):
    def __init__(self):
        super().__init__("metastable", "let clocked flops take either value of an input that changed just before the edge")

    def help(self):
        ys.log("\n")
        ys.log("    metastable\n")
        ys.log("\n")
        ys.log("Run after flatten and dffunmap and before clk2fflogic. Every $dff, $adff and\n")
        ys.log("$aldff then samples, bit by bit and freely chosen, either its input or the\n")
        ys.log("value that input had one global step earlier. A flop with an asynchronous reset\n")
        ys.log("or load likewise takes either the reset value or its input on the first edge\n")
        ys.log("after a release in the step before that edge. The assertion still acts at once.\n")
        ys.log("\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing METASTABLE pass.\n")
        if len(args) > 1:
            ys.log_cmd_error("metastable takes no options.\n")

        flops = 0
        bits = 0
        for module in design.selected_whole_modules_warn():
            count = 0

            def fresh():
                nonlocal count
                count += 1
                return name("$metastable$%d" % count)

            def wire(width):
                return ys.SigSpec(module.addWire(fresh(), width))

            def free(width):
                choice = wire(width)
                anyseq = module.addCell(fresh(), name("$anyseq"))
                anyseq.setParam(name("\\WIDTH"), ys.Const(width, 32))
                anyseq.setPort(name("\\Y"), choice)
                return choice

            def delayed(signal, width):
                past = wire(width)
                module.addFf(fresh(), signal, past)
                return past

            def pick(choice, first, second, width):
                differ = wire(width)
                module.addXor(fresh(), first, second, differ)
                taken = wire(width)
                module.addAnd(fresh(), differ, choice, taken)
                result = wire(width)
                module.addXor(fresh(), first, taken, result)
                return result

            for flop in list(module.selected_cells()):
                kind = flop.type.str()
                if kind not in ("$dff", "$adff", "$aldff"):
                    if flop.is_builtin_ff() and kind != "$ff":
                        ys.log_error("metastable: %s is a %s, run dffunmap first.\n" % (flop.name.str(), kind))
                    continue

                data = flop.getPort(name("\\D"))
                width = data.size()

                # input now or one step earlier
                sampled = pick(free(width), data, delayed(data, width), width)

                # reset value or input after a release
                if kind == "$adff":
                    control = flop.getPort(name("\\ARST"))
                    active_high = flop.getParam(name("\\ARST_POLARITY")).as_bool()
                    value = ys.SigSpec(flop.getParam(name("\\ARST_VALUE")))
                elif kind == "$aldff":
                    control = flop.getPort(name("\\ALOAD"))
                    active_high = flop.getParam(name("\\ALOAD_POLARITY")).as_bool()
                    value = flop.getPort(name("\\AD"))
                if kind != "$dff":
                    active = control
                    if not active_high:
                        active = wire(1)
                        module.addNot(fresh(), control, active)
                    released = wire(width)
                    module.addAnd(fresh(), delayed(active, 1).repeat(width), free(width), released)
                    sampled = pick(released, sampled, value, width)

                flop.setPort(name("\\D"), sampled)
                flops += 1
                bits += width

        ys.log("Made %d flops with %d bits metastable.\n" % (flops, bits))


metastable = Metastable()
