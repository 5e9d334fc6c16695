// Three-valued bit-parallel fault simulator of the capture frame, driven over stdin by atpg.py.

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using u64 = uint64_t;
static const u64 ALL = ~0ULL;

// Postfix programs over dual-rail words
enum Op : uint8_t { PUSH, CONST0, CONST1, NOT, AND, OR, XOR };
struct Step {
    Op op;
    uint8_t arg;
};
struct Type {
    std::vector<Step> program;
    int inputs = 0;
};

struct Rails {
    u64 one, zero;
};

enum SourceKind { SRC_PI, SRC_PPI, SRC_X, SRC_CONST, SRC_CONSTRAINT };

// SRAM macro of the memory model: clock enables, ce, we and address, then the read bits with their write data
struct Macro {
    std::vector<int> enable, address, out, data;
    int ce = -1, we = -1;
};

struct Model {
    int nets = 0;
    std::vector<Type> types;
    std::vector<int> gate_type, gate_output, input_begin, inputs, gate_level;
    std::vector<int> fanout_begin, fanout_gate;
    std::vector<int> pi_net, ppi_net, x_net;
    std::vector<int> sram_net;                         // SRAM outputs set to 1 or X by each pattern
    std::vector<std::pair<int, int>> const_net;       // net, value
    std::vector<std::pair<int, int>> constraint_net;  // net, capture value
    std::vector<int> observe;                          // -1 none, -2 output port, d >= 0 capture domain
    std::vector<int> capture_gate, capture_domain;     // in flop order
    int domains = 1;
    int max_level = 0;

    // Memory model: pad bits follow the flops in a pattern's ppi; shift frames give the macro inputs
    std::vector<Macro> macros;
    std::vector<int> pad_net;
    std::vector<std::pair<int, int>> shift_net;  // net, value in shift (2 = X)
    std::vector<int> back_index[3], back_invert[3];
    std::vector<int> shift_gates;
};

struct Fault {
    int id;
    int net;   // stem net, or -1
    int gate;  // branch gate
    int pin;
    int value;
    u64 macros;  // macros whose read data the fault makes X
};

static void fail(const std::string& message) {
    std::cout << "error " << message << std::endl;
    std::exit(1);
}

static Model read_model(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail("cannot read " + path);
    Model model;
    std::string word;
    in >> word;
    if (word != "fre-atpg-model") fail("not a model file: " + path);
    int version;
    in >> version;
    std::vector<std::vector<int>> gate_inputs;
    while (in >> word) {
        if (word == "nets") {
            in >> model.nets;
            model.observe.assign(model.nets, -1);
        } else if (word == "domains") {
            in >> model.domains;
        } else if (word == "type") {
            int index, count, steps;
            in >> index >> count >> steps;
            Type type;
            type.inputs = count;
            for (int step = 0; step < steps; ++step) {
                std::string token;
                in >> token;
                Step item{};
                if (token[0] == 'v') {
                    item.op = PUSH;
                    item.arg = (uint8_t)std::atoi(token.c_str() + 1);
                } else if (token == "c0") {
                    item.op = CONST0;
                } else if (token == "c1") {
                    item.op = CONST1;
                } else if (token == "!") {
                    item.op = NOT;
                } else if (token[0] == '&') {
                    item.op = AND;
                    item.arg = (uint8_t)std::atoi(token.c_str() + 1);
                } else if (token[0] == '|') {
                    item.op = OR;
                    item.arg = (uint8_t)std::atoi(token.c_str() + 1);
                } else if (token == "^") {
                    item.op = XOR;
                } else {
                    fail("bad program token " + token);
                }
                type.program.push_back(item);
            }
            if ((int)model.types.size() != index) fail("types out of order");
            model.types.push_back(type);
        } else if (word == "pi") {
            int net;
            in >> net;
            model.pi_net.push_back(net);
        } else if (word == "ppi") {
            int net;
            in >> net;
            model.ppi_net.push_back(net);
        } else if (word == "x") {
            int net;
            in >> net;
            model.x_net.push_back(net);
        } else if (word == "sram") {
            int net;
            in >> net;
            model.sram_net.push_back(net);
        } else if (word == "const") {
            int net, value;
            in >> net >> value;
            model.const_net.push_back({net, value});
        } else if (word == "constraint") {
            int net, value;
            in >> net >> value;
            model.constraint_net.push_back({net, value});
        } else if (word == "g") {
            int type, output, level, count;
            in >> type >> output >> level >> count;
            std::vector<int> list(count);
            for (int& net : list) in >> net;
            if (type < 0 || type >= (int)model.types.size() || model.types[type].inputs != count)
                fail("gate with a bad type");
            model.gate_type.push_back(type);
            model.gate_output.push_back(output);
            model.gate_level.push_back(level);
            gate_inputs.push_back(list);
            model.max_level = std::max(model.max_level, level);
        } else if (word == "po") {
            int net;
            in >> net;
            model.observe[net] = -2;
        } else if (word == "capture") {
            int gate, domain;
            in >> gate >> domain;
            model.capture_gate.push_back(gate);
            model.capture_domain.push_back(domain);
        } else if (word == "pad") {
            int net;
            in >> net;
            model.pad_net.push_back(net);
        } else if (word == "macro") {
            int number, address, enables;
            in >> number >> address >> enables;
            if (number != (int)model.macros.size()) fail("macros out of order");
            Macro macro;
            macro.enable.resize(enables);
            macro.address.resize(address);
            std::string label;
            in >> label;
            if (label != "macroctl") fail("macro without its controls");
            for (int& net : macro.enable) in >> net;
            in >> macro.ce >> macro.we;
            for (int& net : macro.address) in >> net;
            model.macros.push_back(macro);
        } else if (word == "macrobit") {
            int out, data;
            in >> out >> data;
            if (model.macros.empty()) fail("read bit before its macro");
            model.macros.back().out.push_back(out);
            model.macros.back().data.push_back(data);
        } else if (word == "shift") {
            int net, value;
            in >> net >> value;
            model.shift_net.push_back({net, value});
        } else if (word == "back") {
            int edge, flop, index, invert;
            in >> edge >> flop >> index >> invert;
            if (edge < 1 || edge > 2) fail("bad shift edge");
            auto& list = model.back_index[edge];
            if ((int)list.size() != flop) fail("shift sources out of order");
            list.push_back(index);
            model.back_invert[edge].push_back(invert);
        } else if (word == "end") {
            break;
        } else {
            fail("unknown model line " + word);
        }
    }
    int gates = (int)model.gate_type.size();
    for (int gate = 0; gate < gates; ++gate) {
        model.input_begin.push_back((int)model.inputs.size());
        for (int net : gate_inputs[gate]) model.inputs.push_back(net);
    }
    model.input_begin.push_back((int)model.inputs.size());
    std::vector<std::vector<int>> users(model.nets);
    for (int gate = 0; gate < gates; ++gate)
        for (int net : gate_inputs[gate]) users[net].push_back(gate);
    for (int net = 0; net < model.nets; ++net) {
        model.fanout_begin.push_back((int)model.fanout_gate.size());
        std::sort(users[net].begin(), users[net].end());
        users[net].erase(std::unique(users[net].begin(), users[net].end()), users[net].end());
        for (int gate : users[net]) model.fanout_gate.push_back(gate);
    }
    model.fanout_begin.push_back((int)model.fanout_gate.size());
    for (size_t flop = 0; flop < model.capture_gate.size(); ++flop) {
        int net = model.gate_output[model.capture_gate[flop]];
        model.observe[net] = model.capture_domain[flop];
    }
    if (!model.macros.empty()) {
        if (model.macros.size() > 64) fail("more than 64 macros");
        for (int edge = 1; edge <= 2; ++edge)
            if (model.back_index[edge].size() != model.ppi_net.size()) fail("shift sources do not cover the flops");
        // Gates in the fanin of the macro inputs, in frame order
        std::vector<int> driver(model.nets, -1);
        for (int gate = 0; gate < gates; ++gate) driver[model.gate_output[gate]] = gate;
        std::vector<char> seen(gates, 0);
        std::vector<int> stack;
        auto root = [&](int net) {
            if (net >= 0 && driver[net] >= 0 && !seen[driver[net]]) {
                seen[driver[net]] = 1;
                stack.push_back(driver[net]);
            }
        };
        for (auto& macro : model.macros) {
            for (int net : macro.enable) root(net);
            for (int net : macro.address) root(net);
            for (int net : macro.data) root(net);
            root(macro.ce);
            root(macro.we);
        }
        while (!stack.empty()) {
            int gate = stack.back();
            stack.pop_back();
            for (int net : gate_inputs[gate]) root(net);
        }
        for (int gate = 0; gate < gates; ++gate)
            if (seen[gate]) model.shift_gates.push_back(gate);
    }
    return model;
}

// Read data of a macro at capture from its inputs at the last shift edge and the edge before: 1 where the
// last edge read a known address with ce high and a known we, and the edge before wrote a 1 there; else X
static void read_data(const Macro& macro, const std::vector<Rails>& last, const std::vector<Rails>& before,
                      std::vector<Rails>& values) {
    auto at = [](const std::vector<Rails>& frame, int net) { return net < 0 ? Rails{0, 0} : frame[net]; };
    u64 read = ALL;
    for (int net : macro.enable) read &= at(last, net).one & at(before, net).one;
    read &= at(last, macro.ce).one & at(before, macro.ce).one & at(before, macro.we).one;
    Rails we = at(last, macro.we);
    read &= we.one | we.zero;
    for (int net : macro.address) {
        Rails first = at(before, net), second = at(last, net);
        read &= (first.one & second.one) | (first.zero & second.zero);
    }
    for (size_t bit = 0; bit < macro.out.size(); ++bit)
        values[macro.out[bit]] = {read & at(before, macro.data[bit]).one, 0};
}

static inline Rails run(const Type& type, const Rails* in) {
    Rails stack[32];
    int top = 0;
    for (const Step& step : type.program) {
        switch (step.op) {
            case PUSH: stack[top++] = in[step.arg]; break;
            case CONST0: stack[top++] = {0, ALL}; break;
            case CONST1: stack[top++] = {ALL, 0}; break;
            case NOT: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
            case AND: {
                Rails result = stack[top - step.arg];
                for (int k = top - step.arg + 1; k < top; ++k) {
                    result.one &= stack[k].one;
                    result.zero |= stack[k].zero;
                }
                top -= step.arg;
                stack[top++] = result;
                break;
            }
            case OR: {
                Rails result = stack[top - step.arg];
                for (int k = top - step.arg + 1; k < top; ++k) {
                    result.one |= stack[k].one;
                    result.zero &= stack[k].zero;
                }
                top -= step.arg;
                stack[top++] = result;
                break;
            }
            case XOR: {
                Rails b = stack[--top];
                Rails a = stack[--top];
                stack[top++] = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
                break;
            }
        }
    }
    return stack[0];
}

// Splitmix64, so that every block of patterns depends on the seed and block number only
struct Random {
    u64 state;
    explicit Random(u64 seed) : state(seed) {}
    u64 next() {
        u64 z = (state += 0x9E3779B97F4A7C15ULL);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
        return z ^ (z >> 31);
    }
    u64 weighted(int eighths) {
        u64 a = next();
        switch (eighths) {
            case 0: return 0;
            case 1: return a & next() & next();
            case 2: return a & next();
            case 3: return a & (next() | next());
            case 4: return a;
            case 5: return a | (next() & next());
            case 6: return a | next();
            case 7: return a | next() | next();
            default: return ALL;
        }
    }
};

// Up to 64 patterns: pi and ppi words plus the capture domain of each pattern
struct Block {
    int count = 0;
    std::vector<u64> pi, ppi, sram;
    std::vector<int> domain;
    u64 valid() const { return count == 64 ? ALL : ((1ULL << count) - 1); }
};

struct Engine {
    Model model;
    int threads = 8;
    std::vector<Fault> faults;
    std::vector<char> active;
    std::vector<Rails> good;
    std::vector<u64> domain_mask;
    u64 valid = ALL;

    void simulate_good(const Block& block, std::vector<Rails>& values, const std::vector<int>* constraint_override) {
        values.assign(model.nets, Rails{0, 0});
        for (size_t k = 0; k < model.pi_net.size(); ++k)
            values[model.pi_net[k]] = {block.pi[k], ~block.pi[k]};
        for (size_t k = 0; k < model.ppi_net.size(); ++k)
            values[model.ppi_net[k]] = {block.ppi[k], ~block.ppi[k]};
        for (auto& item : model.const_net) values[item.first] = item.second ? Rails{ALL, 0} : Rails{0, ALL};
        for (size_t k = 0; k < model.constraint_net.size(); ++k) {
            int value = constraint_override ? (*constraint_override)[k] : model.constraint_net[k].second;
            values[model.constraint_net[k].first] = value ? Rails{ALL, 0} : Rails{0, ALL};
        }
        for (int net : model.x_net) values[net] = {0, 0};
        for (size_t k = 0; k < model.sram_net.size(); ++k) values[model.sram_net[k]] = {block.sram[k], 0};
        if (!model.macros.empty()) memory_outputs(block, values);
        Rails in[16];
        int gates = (int)model.gate_type.size();
        for (int gate = 0; gate < gates; ++gate) {
            int begin = model.input_begin[gate], end = model.input_begin[gate + 1];
            for (int k = begin; k < end; ++k) in[k - begin] = values[model.inputs[k]];
            values[model.gate_output[gate]] = run(model.types[model.gate_type[gate]], in);
        }
    }

    // Shift frames of the last edge (1) and the one before (2), over the load shifted back
    std::vector<Rails> shifted[3];

    void memory_outputs(const Block& block, std::vector<Rails>& values) {
        for (int edge = 1; edge <= 2; ++edge) {
            std::vector<Rails>& frame = shifted[edge];
            frame.assign(model.nets, Rails{0, 0});
            for (auto& item : model.const_net) frame[item.first] = item.second ? Rails{ALL, 0} : Rails{0, ALL};
            for (auto& item : model.shift_net)
                if (item.second != 2) frame[item.first] = item.second ? Rails{ALL, 0} : Rails{0, ALL};
            for (size_t k = 0; k < model.ppi_net.size(); ++k) {
                int index = model.back_index[edge][k];
                if (index < 0) continue;
                u64 word = block.ppi[index];
                if (model.back_invert[edge][k]) word = ~word;
                frame[model.ppi_net[k]] = {word, ~word};
            }
            Rails in[16];
            for (int gate : model.shift_gates) {
                int begin = model.input_begin[gate], end = model.input_begin[gate + 1];
                for (int k = begin; k < end; ++k) in[k - begin] = frame[model.inputs[k]];
                frame[model.gate_output[gate]] = run(model.types[model.gate_type[gate]], in);
            }
        }
        for (const Macro& macro : model.macros) read_data(macro, shifted[1], shifted[2], values);
    }

    void prepare(const Block& block) {
        simulate_good(block, good, nullptr);
        domain_mask.assign(model.domains, 0);
        for (int k = 0; k < block.count; ++k) domain_mask[block.domain[k]] |= 1ULL << k;
        valid = block.valid();
    }

    struct Work {
        std::vector<Rails> faulty;
        std::vector<uint32_t> net_stamp, gate_stamp;
        std::vector<std::vector<int>> bucket;
        uint32_t epoch = 0;
    };

    void init_work(Work& work) {
        work.faulty.assign(model.nets, Rails{0, 0});
        work.net_stamp.assign(model.nets, 0);
        work.gate_stamp.assign(model.gate_type.size(), 0);
        work.bucket.assign(model.max_level + 1, {});
    }

    u64 observed(int net, const Rails& value) const {
        int kind = model.observe[net];
        if (kind == -1) return 0;
        u64 mask = kind == -2 ? valid : (domain_mask[kind] & valid);
        const Rails& reference = good[net];
        return ((reference.one & value.zero) | (reference.zero & value.one)) & mask;
    }

    // Detecting pattern bits of one fault in the current block
    u64 simulate_fault(const Fault& fault, Work& work) {
        if (++work.epoch == 0) {
            std::fill(work.net_stamp.begin(), work.net_stamp.end(), 0);
            std::fill(work.gate_stamp.begin(), work.gate_stamp.end(), 0);
            work.epoch = 1;
        }
        uint32_t epoch = work.epoch;
        auto value_of = [&](int net) -> const Rails& {
            return work.net_stamp[net] == epoch ? work.faulty[net] : good[net];
        };
        int lowest = model.max_level + 1, highest = -1;
        u64 detected = 0;
        auto changed = [&](int net, const Rails& value) {
            work.faulty[net] = value;
            work.net_stamp[net] = epoch;
            detected |= observed(net, value);
            for (int k = model.fanout_begin[net]; k < model.fanout_begin[net + 1]; ++k) {
                int gate = model.fanout_gate[k];
                if (work.gate_stamp[gate] == epoch) continue;
                work.gate_stamp[gate] = epoch;
                int level = model.gate_level[gate];
                work.bucket[level].push_back(gate);
                lowest = std::min(lowest, level);
                highest = std::max(highest, level);
            }
        };
        Rails stuck = fault.value ? Rails{ALL, 0} : Rails{0, ALL};
        Rails in[16];
        for (size_t number = 0; fault.macros && number < model.macros.size(); ++number) {
            if (!((fault.macros >> number) & 1)) continue;
            for (int net : model.macros[number].out)
                if (good[net].one & valid) changed(net, Rails{0, 0});
        }
        if (fault.net >= 0) {
            const Rails& reference = good[fault.net];
            if (((reference.one ^ stuck.one) | (reference.zero ^ stuck.zero)) & valid) changed(fault.net, stuck);
        } else {
            int gate = fault.gate;
            int begin = model.input_begin[gate], end = model.input_begin[gate + 1];
            for (int k = begin; k < end; ++k) in[k - begin] = value_of(model.inputs[k]);
            in[fault.pin] = stuck;
            Rails result = run(model.types[model.gate_type[gate]], in);
            int output = model.gate_output[gate];
            const Rails& reference = good[output];
            if (((reference.one ^ result.one) | (reference.zero ^ result.zero)) & valid) changed(output, result);
        }
        for (int level = lowest; level <= highest; ++level) {
            std::vector<int>& list = work.bucket[level];
            for (size_t index = 0; index < list.size(); ++index) {
                int gate = list[index];
                int begin = model.input_begin[gate], end = model.input_begin[gate + 1];
                for (int k = begin; k < end; ++k) in[k - begin] = value_of(model.inputs[k]);
                if (fault.net < 0 && gate == fault.gate) in[fault.pin] = stuck;
                Rails result = run(model.types[model.gate_type[gate]], in);
                int output = model.gate_output[gate];
                const Rails& reference = good[output];
                if (((reference.one ^ result.one) | (reference.zero ^ result.zero)) & valid) changed(output, result);
            }
            list.clear();
        }
        return detected;
    }

    // Detection bits of every listed fault, in parallel; results do not depend on the schedule
    void simulate_faults(const std::vector<int>& list, std::vector<u64>& result) {
        result.assign(list.size(), 0);
        std::atomic<size_t> next(0);
        auto worker = [&]() {
            Work work;
            init_work(work);
            while (true) {
                size_t begin = next.fetch_add(64);
                if (begin >= list.size()) break;
                size_t end = std::min(list.size(), begin + 64);
                for (size_t k = begin; k < end; ++k) result[k] = simulate_fault(faults[list[k]], work);
            }
        };
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
        for (auto& thread : pool) thread.join();
    }

    std::vector<int> active_list() const {
        std::vector<int> list;
        for (size_t k = 0; k < faults.size(); ++k)
            if (active[k]) list.push_back((int)k);
        return list;
    }

    static int lowest_bit(u64 word) { return __builtin_ctzll(word); }

    void write_pattern(std::ostream& out, const Block& block, int k) {
        std::string line;
        line += std::to_string(block.domain[k]);
        line += ' ';
        for (u64 word : block.pi) line += (char)('0' + ((word >> k) & 1));
        line += ' ';
        for (u64 word : block.ppi) line += (char)('0' + ((word >> k) & 1));
        if (!block.sram.empty()) {
            line += ' ';
            for (u64 word : block.sram) line += (word >> k) & 1 ? '1' : 'X';
        }
        out << line << '\n';
    }

    // Random patterns with fault dropping; keeps the patterns that detect a fault first
    void random_phase(u64 seed, int max_blocks, int stall_blocks, int stall_min, const std::vector<int>& pi_weight,
                      const std::vector<int>& domain_weight, const std::string& pattern_path,
                      const std::string& detect_path) {
        std::ofstream patterns(pattern_path), detections(detect_path);
        int kept = 0;
        std::vector<int> recent;
        int total_weight = 0;
        for (int weight : domain_weight) total_weight += weight;
        int blocks = 0;
        for (int number = 0; number < max_blocks; ++number) {
            std::vector<int> list = active_list();
            if (list.empty()) break;
            Random random(seed * 0x100000001B3ULL + (u64)number);
            Block block;
            block.count = 64;
            for (size_t k = 0; k < model.pi_net.size(); ++k) block.pi.push_back(random.weighted(pi_weight[k]));
            for (size_t k = 0; k < model.ppi_net.size() + model.pad_net.size(); ++k) block.ppi.push_back(random.next());
            for (size_t k = 0; k < model.sram_net.size(); ++k) block.sram.push_back(random.next());
            for (int k = 0; k < 64; ++k) {
                int pick = (int)(random.next() % (u64)total_weight), domain = 0;
                while (pick >= domain_weight[domain]) pick -= domain_weight[domain++];
                block.domain.push_back(domain);
            }
            prepare(block);
            std::vector<u64> result;
            simulate_faults(list, result);
            u64 used = 0;
            int found = 0;
            std::vector<std::pair<int, int>> first;
            for (size_t k = 0; k < list.size(); ++k) {
                if (!result[k]) continue;
                int bit = lowest_bit(result[k]);
                used |= 1ULL << bit;
                first.push_back({list[k], bit});
                active[list[k]] = 0;
                ++found;
            }
            int index[64];
            for (int k = 0; k < 64; ++k) {
                if (!((used >> k) & 1)) continue;
                index[k] = kept++;
                write_pattern(patterns, block, k);
            }
            for (auto& item : first) detections << faults[item.first].id << ' ' << index[item.second] << '\n';
            ++blocks;
            recent.push_back(found);
            if ((int)recent.size() >= stall_blocks) {
                int sum = 0;
                for (int k = (int)recent.size() - stall_blocks; k < (int)recent.size(); ++k) sum += recent[k];
                if (sum < stall_min) break;
            }
        }
        patterns.close();
        detections.close();
        if (!patterns || !detections) fail("cannot write " + pattern_path);
        std::cout << "ok random blocks " << blocks << " kept " << kept << std::endl;
    }

    static bool read_block(std::istream& in, Block& block, size_t pis, size_t ppis, size_t srams) {
        block = Block();
        block.pi.assign(pis, 0);
        block.ppi.assign(ppis, 0);
        block.sram.assign(srams, 0);
        std::string line;
        while (block.count < 64 && std::getline(in, line)) {
            if (line.empty()) continue;
            std::istringstream fields(line);
            int domain;
            std::string pi, ppi, sram;
            fields >> domain >> pi >> ppi >> sram;
            if (pi == "-") pi.clear();
            if (ppi == "-") ppi.clear();
            if (pi.size() != pis || ppi.size() != ppis || sram.size() != srams)
                fail("pattern width differs from the model");
            int k = block.count++;
            for (size_t i = 0; i < pis; ++i)
                if (pi[i] == '1') block.pi[i] |= 1ULL << k;
            for (size_t i = 0; i < ppis; ++i)
                if (ppi[i] == '1') block.ppi[i] |= 1ULL << k;
            for (size_t i = 0; i < srams; ++i)
                if (sram[i] == '1') block.sram[i] |= 1ULL << k;
            block.domain.push_back(domain);
        }
        return block.count > 0;
    }

    // Fault simulation of given patterns, dropping detected faults
    void simulate_patterns(const std::string& pattern_path, const std::string& detect_path) {
        std::ifstream in(pattern_path);
        if (!in) fail("cannot read " + pattern_path);
        std::ofstream detections(detect_path);
        Block block;
        int base = 0, found = 0;
        while (read_block(in, block, model.pi_net.size(), model.ppi_net.size() + model.pad_net.size(),
                          model.sram_net.size())) {
            std::vector<int> list = active_list();
            if (!list.empty()) {
                prepare(block);
                std::vector<u64> result;
                simulate_faults(list, result);
                for (size_t k = 0; k < list.size(); ++k) {
                    if (!result[k]) continue;
                    detections << faults[list[k]].id << ' ' << base + lowest_bit(result[k]) << '\n';
                    active[list[k]] = 0;
                    ++found;
                }
            }
            base += block.count;
        }
        detections.close();
        if (!detections) fail("cannot write " + detect_path);
        std::cout << "ok simulate patterns " << base << " detected " << found << std::endl;
    }

    // Good machine: output port values and the state after capture, per pattern
    void good_patterns(const std::string& pattern_path, const std::string& po_path, const std::string& out_path) {
        std::ifstream in(pattern_path), outputs(po_path);
        if (!in) fail("cannot read " + pattern_path);
        std::vector<int> po_nets;
        int net;
        while (outputs >> net) po_nets.push_back(net);
        std::ofstream out(out_path);
        Block block;
        int count = 0;
        while (read_block(in, block, model.pi_net.size(), model.ppi_net.size() + model.pad_net.size(),
                          model.sram_net.size())) {
            prepare(block);
            for (int k = 0; k < block.count; ++k) {
                std::string po, state;
                for (int item : po_nets) po += symbol(good[item], k);
                for (size_t flop = 0; flop < model.capture_gate.size(); ++flop) {
                    if (model.capture_domain[flop] == block.domain[k])
                        state += symbol(good[model.gate_output[model.capture_gate[flop]]], k);
                    else
                        state += (char)('0' + ((block.ppi[flop] >> k) & 1));
                }
                out << (po.empty() ? "-" : po) << ' ' << (state.empty() ? "-" : state) << '\n';
                ++count;
            }
        }
        out.close();
        if (!out) fail("cannot write " + out_path);
        std::cout << "ok good patterns " << count << std::endl;
    }

    static char symbol(const Rails& value, int k) {
        if ((value.one >> k) & 1) return '1';
        if ((value.zero >> k) & 1) return '0';
        return 'X';
    }

    void seproof(const std::string& request_path, const std::string& out_path);
};

// Scan-enable stuck-at-0 proofs on the chain tests. The good machine shifts, so every flop state is known
// from the streams. In the faulty machine the member flops (SE stuck at 0) capture D instead of SI, and the
// flops behind a member carry its stream. The faulty machine is simulated three-valued, cycle by cycle, over
// the D cones of the members; a proof is a cycle where the last member of a chain captures a known bit that
// differs from the good one and that reaches scan_out at a compared unload bit.
void Engine::seproof(const std::string& request_path, const std::string& out_path) {
    std::ifstream in(request_path);
    if (!in) fail("cannot read " + request_path);
    std::vector<int> constraint_value;
    std::string pi_values;
    int cycles = 0, length = 0, tests = 0;
    std::vector<int> stream_pi;
    std::vector<std::string> streams;
    size_t flops = model.ppi_net.size();
    std::vector<int> flop_stream(flops, -1), flop_position(flops, 0), flop_parity(flops, 0);
    std::vector<std::pair<int, std::vector<int>>> candidates;
    std::string word;
    while (in >> word) {
        if (word == "constraint") {
            int value;
            in >> value;
            constraint_value.push_back(value);
        } else if (word == "pi") {
            in >> pi_values;
        } else if (word == "cycles") {
            in >> cycles >> length >> tests;
        } else if (word == "stream") {
            int index;
            std::string bits;
            in >> index >> bits;
            stream_pi.push_back(index);
            streams.push_back(bits);
        } else if (word == "flop") {
            int k, stream, position, parity;
            in >> k >> stream >> position >> parity;
            flop_stream[k] = stream;
            flop_position[k] = position;
            flop_parity[k] = parity;
        } else if (word == "candidate") {
            int id, count;
            in >> id >> count;
            std::vector<int> members(count);
            for (int& member : members) in >> member;
            candidates.push_back({id, members});
        } else {
            fail("bad seproof request " + word);
        }
    }
    if (constraint_value.size() != model.constraint_net.size() || pi_values.size() != model.pi_net.size())
        fail("seproof request does not match the model");
    for (size_t k = 0; k < flops; ++k)
        if (flop_stream[k] < 0) fail("seproof request misses a flop");
    for (auto& bits : streams)
        if ((int)bits.size() != cycles) fail("stream length differs from the cycle count");
    std::vector<std::vector<int>> chain_flop(streams.size());
    for (size_t k = 0; k < flops; ++k) {
        auto& list = chain_flop[flop_stream[k]];
        if ((int)list.size() <= flop_position[k]) list.resize(flop_position[k] + 1, -1);
        list[flop_position[k]] = (int)k;
    }

    std::vector<int> source_kind(model.nets, -1), source_index(model.nets, -1), driver(model.nets, -1);
    for (size_t k = 0; k < model.pi_net.size(); ++k) source_kind[model.pi_net[k]] = SRC_PI, source_index[model.pi_net[k]] = (int)k;
    for (size_t k = 0; k < flops; ++k) source_kind[model.ppi_net[k]] = SRC_PPI, source_index[model.ppi_net[k]] = (int)k;
    for (int net : model.x_net) source_kind[net] = SRC_X;
    for (auto& item : model.const_net) source_kind[item.first] = SRC_CONST, source_index[item.first] = item.second;
    for (size_t k = 0; k < model.constraint_net.size(); ++k)
        source_kind[model.constraint_net[k].first] = SRC_CONSTRAINT, source_index[model.constraint_net[k].first] = constraint_value[k];
    for (size_t gate = 0; gate < model.gate_type.size(); ++gate) driver[model.gate_output[gate]] = (int)gate;
    std::vector<int> pi_stream(model.pi_net.size(), -1);
    for (size_t s = 0; s < streams.size(); ++s) pi_stream[stream_pi[s]] = (int)s;

    // Good state of a flop before the shift pulse of a cycle: 0, 1 or 2 (X)
    auto good_state = [&](int flop, int cycle) -> int {
        int applied = cycle - 1 - flop_position[flop];
        if (applied < 0 || cycle > cycles) return 2;
        return (streams[flop_stream[flop]][applied] == '1') ^ flop_parity[flop];
    };
    auto rails = [](int value) -> Rails {
        return value == 2 ? Rails{0, 0} : (value ? Rails{1, 0} : Rails{0, 1});
    };

    std::vector<int> proof(candidates.size(), -1);
    std::atomic<size_t> next(0);
    auto worker = [&]() {
        std::vector<Rails> values(model.nets, Rails{0, 0});
        std::vector<int> stamp(model.nets, -1);
        Rails inputs[16];
        while (true) {
            size_t index = next.fetch_add(1);
            if (index >= candidates.size()) break;
            const std::vector<int>& members = candidates[index].second;

            // Upstream member of every flop in a chain that holds a member
            std::vector<int> owner(flops, -1);
            std::vector<int> member_slot(flops, -1);
            for (size_t m = 0; m < members.size(); ++m) member_slot[members[m]] = (int)m;
            std::vector<int> last_members;
            for (size_t chain = 0; chain < chain_flop.size(); ++chain) {
                int current = -1;
                for (int flop : chain_flop[chain]) {
                    if (member_slot[flop] >= 0) current = flop;
                    owner[flop] = current;
                }
                if (current >= 0) last_members.push_back(current);
            }

            // D cones of the members, merged in frame order
            std::vector<int> cone, sources, stack;
            std::vector<int> d_net(members.size());
            for (size_t m = 0; m < members.size(); ++m) {
                d_net[m] = model.inputs[model.input_begin[model.capture_gate[members[m]]] + 1];
                if (stamp[d_net[m]] != (int)index) {
                    stamp[d_net[m]] = (int)index;
                    stack.push_back(d_net[m]);
                }
            }
            while (!stack.empty()) {
                int net = stack.back();
                stack.pop_back();
                if (driver[net] < 0) {
                    sources.push_back(net);
                    continue;
                }
                int gate = driver[net];
                cone.push_back(gate);
                for (int k = model.input_begin[gate]; k < model.input_begin[gate + 1]; ++k) {
                    int input = model.inputs[k];
                    if (stamp[input] != (int)index) {
                        stamp[input] = (int)index;
                        stack.push_back(input);
                    }
                }
            }
            std::sort(cone.begin(), cone.end());

            // The simulation starts once every flop that D reads outside the corrupted part is loaded. The
            // corrupted flops that D reads then hold unknown values: every combination is simulated, and
            // the fault is proved only when each combination shows a wrong bit.
            int start = 0;
            std::vector<int> unknown;
            for (int net : sources) {
                if (source_kind[net] != SRC_PPI) continue;
                int flop = source_index[net];
                if (owner[flop] < 0) start = std::max(start, flop_position[flop] + 1);
                else unknown.push_back(flop);
            }
            std::vector<std::vector<char>> faulty(members.size(), std::vector<char>(cycles + 1, 2));
            std::vector<int> guess(flops, -1);
            auto state = [&](int flop, int cycle) -> int {
                int member = owner[flop];
                if (member < 0) return good_state(flop, cycle);
                int shifted = cycle - (flop_position[flop] - flop_position[member]);
                int value, origin;
                if (shifted >= start) {
                    value = faulty[member_slot[member]][shifted];
                    origin = member;
                } else {
                    origin = chain_flop[flop_stream[flop]][flop_position[flop] - (cycle - start)];
                    value = guess[origin] >= 0 ? guess[origin] : 2;
                }
                if (value == 2) return 2;
                return value ^ flop_parity[flop] ^ flop_parity[origin];
            };
            // First attempt from cycle 0 with the corrupted flops unknown, then the enumeration
            int loaded = start;
            std::vector<int> enumerated = unknown;
            for (int attempt = 0; attempt < 2 && proof[index] < 0; ++attempt) {
            if (attempt == 0) {
                start = 0;
                unknown.clear();
            } else {
                start = loaded;
                unknown = enumerated;
                if (unknown.size() > 8 || start >= cycles) break;
            }
            int proved_at = -1;
            bool every = true;
            for (int combination = 0; combination < (1 << unknown.size()) && every; ++combination) {
                for (size_t k = 0; k < unknown.size(); ++k) guess[unknown[k]] = (combination >> k) & 1;
                for (size_t m = 0; m < members.size(); ++m) faulty[m][start] = guess[members[m]] >= 0 ? guess[members[m]] : 2;
                int found = -1;
                for (int cycle = start; cycle < cycles && found < 0; ++cycle) {
                    for (int net : sources) {
                        switch (source_kind[net]) {
                            case SRC_PI: {
                                int k = source_index[net];
                                char c = pi_stream[k] >= 0 ? streams[pi_stream[k]][cycle] : pi_values[k];
                                values[net] = rails(c == '1' ? 1 : (c == '0' ? 0 : 2));
                                break;
                            }
                            case SRC_PPI: values[net] = rails(state(source_index[net], cycle)); break;
                            case SRC_CONST:
                            case SRC_CONSTRAINT: values[net] = rails(source_index[net]); break;
                            default: values[net] = Rails{0, 0};
                        }
                    }
                    for (int gate : cone) {
                        int begin = model.input_begin[gate], end = model.input_begin[gate + 1];
                        for (int k = begin; k < end; ++k) inputs[k - begin] = values[model.inputs[k]];
                        values[model.gate_output[gate]] = run(model.types[model.gate_type[gate]], inputs);
                    }
                    for (size_t m = 0; m < members.size(); ++m) {
                        const Rails& d = values[d_net[m]];
                        faulty[m][cycle + 1] = (d.one & 1) ? 0 : ((d.zero & 1) ? 1 : 2);
                    }
                    for (int flop : last_members) {
                        int bad = faulty[member_slot[flop]][cycle + 1];
                        int good = good_state(flop, cycle + 1);
                        if (bad == 2 || good == 2 || bad == good) continue;
                        int size = (int)chain_flop[flop_stream[flop]].size();
                        int position = flop_position[flop];
                        for (int test = 0; test < tests; ++test) {
                            int begin = (test + 1) * length - size + position, end = (test + 1) * length + position;
                            if (cycle >= begin && cycle < end) found = cycle;
                        }
                    }
                }
                if (found < 0) every = false;
                proved_at = std::max(proved_at, found);
                for (int flop : unknown) guess[flop] = -1;
            }
            if (every) proof[index] = proved_at;
            }
        }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
    for (auto& thread : pool) thread.join();
    std::ofstream out(out_path);
    int proven = 0;
    for (size_t k = 0; k < candidates.size(); ++k) {
        out << candidates[k].first << ' ' << proof[k] << '\n';
        if (proof[k] >= 0) ++proven;
    }
    out.close();
    if (!out) fail("cannot write " + out_path);
    std::cout << "ok seproof candidates " << candidates.size() << " proven " << proven << std::endl;
}

// Read data of single macros from given inputs, one case a line: the cell's address and data widths, then
// ce, we and address at the edge before and at the last edge, and the write data at the edge before, as
// strings of 0, 1 and X (MSB first). Each answer line gives the read data as 1 and X.
static void memory_rule(const std::string& in_path, const std::string& out_path) {
    std::ifstream in(in_path);
    if (!in) fail("cannot read " + in_path);
    std::ofstream out(out_path);
    int address, bits, cases = 0;
    std::string ce2, we2, address2, ce1, we1, address1, data;
    auto rails = [](char c) {
        return c == '1' ? Rails{ALL, 0} : (c == '0' ? Rails{0, ALL} : Rails{0, 0});
    };
    while (in >> address >> bits >> ce2 >> we2 >> address2 >> ce1 >> we1 >> address1 >> data) {
        if ((int)address2.size() != address || (int)address1.size() != address || (int)data.size() != bits ||
            ce1.size() != 1 || ce2.size() != 1 || we1.size() != 1 || we2.size() != 1)
            fail("memory rule case with wrong widths");
        // Nets: ce, we, the address, the write data, then the read data
        Macro macro;
        macro.ce = 0;
        macro.we = 1;
        int nets = 2 + address + 2 * bits;
        std::vector<Rails> last(nets, Rails{0, 0}), before(nets, Rails{0, 0}), values(nets, Rails{0, 0});
        last[0] = rails(ce1[0]);
        last[1] = rails(we1[0]);
        before[0] = rails(ce2[0]);
        before[1] = rails(we2[0]);
        for (int k = 0; k < address; ++k) {
            macro.address.push_back(2 + k);
            last[2 + k] = rails(address1[address - 1 - k]);
            before[2 + k] = rails(address2[address - 1 - k]);
        }
        for (int k = 0; k < bits; ++k) {
            macro.data.push_back(2 + address + k);
            macro.out.push_back(2 + address + bits + k);
            before[2 + address + k] = rails(data[bits - 1 - k]);
        }
        read_data(macro, last, before, values);
        std::string answer;
        for (int k = bits - 1; k >= 0; --k) answer += (values[macro.out[k]].one & 1) ? '1' : 'X';
        out << answer << '\n';
        ++cases;
    }
    out.close();
    if (!out) fail("cannot write " + out_path);
    std::cout << "ok memory rule cases " << cases << std::endl;
}

static std::vector<int> read_ints(const std::string& text) {
    std::vector<int> list;
    std::istringstream in(text);
    int value;
    while (in >> value) list.push_back(value);
    return list;
}

int main(int argc, char** argv) {
    if (argc < 2) {
        std::cerr << "usage: engine MODEL [THREADS] | engine --memory-rule CASES ANSWERS" << std::endl;
        return 2;
    }
    std::ios::sync_with_stdio(false);
    if (std::string(argv[1]) == "--memory-rule" && argc == 4) {
        memory_rule(argv[2], argv[3]);
        return 0;
    }
    Engine engine;
    engine.model = read_model(argv[1]);
    if (argc > 2) engine.threads = std::max(1, std::atoi(argv[2]));
    std::cout << "ok model nets " << engine.model.nets << " gates " << engine.model.gate_type.size() << std::endl;
    std::string line;
    while (std::getline(std::cin, line)) {
        std::istringstream command(line);
        std::string verb;
        command >> verb;
        if (verb == "faults") {
            std::string path;
            command >> path;
            std::ifstream in(path);
            if (!in) fail("cannot read " + path);
            engine.faults.clear();
            std::string kind;
            while (in >> kind) {
                Fault fault{};
                if (kind == "s" || kind == "S") {
                    in >> fault.id >> fault.net >> fault.value;
                    fault.gate = -1;
                } else if (kind == "b" || kind == "B") {
                    in >> fault.id >> fault.gate >> fault.pin >> fault.value;
                    fault.net = -1;
                } else {
                    fail("bad fault line " + kind);
                }
                if (kind == "S" || kind == "B") in >> fault.macros;
                engine.faults.push_back(fault);
            }
            engine.active.assign(engine.faults.size(), 1);
            std::cout << "ok faults " << engine.faults.size() << std::endl;
        } else if (verb == "random") {
            unsigned long long seed;
            int max_blocks, stall_blocks, stall_min;
            std::string pattern_path, detect_path, weights, domains;
            command >> seed >> max_blocks >> stall_blocks >> stall_min >> pattern_path >> detect_path;
            std::getline(std::cin, weights);
            std::getline(std::cin, domains);
            std::vector<int> pi_weight = read_ints(weights), domain_weight = read_ints(domains);
            if (pi_weight.size() != engine.model.pi_net.size() || (int)domain_weight.size() != engine.model.domains)
                fail("random weights do not match the model");
            engine.random_phase(seed, max_blocks, stall_blocks, stall_min, pi_weight, domain_weight, pattern_path,
                                detect_path);
        } else if (verb == "simulate") {
            std::string pattern_path, detect_path;
            command >> pattern_path >> detect_path;
            engine.simulate_patterns(pattern_path, detect_path);
        } else if (verb == "good") {
            std::string pattern_path, po_path, out_path;
            command >> pattern_path >> po_path >> out_path;
            engine.good_patterns(pattern_path, po_path, out_path);
        } else if (verb == "seproof") {
            std::string request_path, out_path;
            command >> request_path >> out_path;
            engine.seproof(request_path, out_path);
        } else if (verb == "quit") {
            std::cout << "ok quit" << std::endl;
            return 0;
        } else if (!verb.empty()) {
            fail("unknown command " + verb);
        }
    }
    return 0;
}
