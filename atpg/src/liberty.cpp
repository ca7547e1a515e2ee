#include "liberty.h"
#include "log.h"

#include <cctype>
#include <fstream>
#include <sstream>

namespace {

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<Group> groups;

    const std::string *attribute(const std::string &name) const
    {
        for (const auto &attribute : attributes)
            if (attribute.first == name)
                return &attribute.second;
        return nullptr;
    }
};

class LibertyReader {
public:
    LibertyReader(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    Group read_top()
    {
        skip_blank();
        Group top;
        std::string name = read_word();
        if (name != "library")
            error("expected library group");
        read_statement_after_name(name, top);
        if (top.groups.size() != 1)
            error("bad library group");
        return top.groups[0];
    }

private:
    const std::string &text_;
    const std::string &path_;
    size_t pos_ = 0;

    [[noreturn]] void error(const char *what)
    {
        size_t line = 1;
        for (size_t i = 0; i < pos_ && i < text_.size(); i++)
            line += text_[i] == '\n';
        fail("%s:%zu: %s", path_.c_str(), line, what);
    }

    // Comments, white space and backslash line continuations
    void skip_blank()
    {
        while (pos_ < text_.size()) {
            char c = text_[pos_];
            if (std::isspace(static_cast<unsigned char>(c))) {
                pos_++;
            } else if (c == '\\' && pos_ + 1 < text_.size() && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r')) {
                pos_ += 2;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos)
                    error("unterminated comment");
                pos_ = end + 2;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '/') {
                while (pos_ < text_.size() && text_[pos_] != '\n')
                    pos_++;
            } else {
                break;
            }
        }
    }

    std::string read_word()
    {
        size_t start = pos_;
        while (pos_ < text_.size()) {
            char c = text_[pos_];
            if (std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '.' || c == '-' || c == '+' ||
                c == '[' || c == ']' || c == '!')
                pos_++;
            else
                break;
        }
        if (pos_ == start)
            error("expected a name");
        return text_.substr(start, pos_ - start);
    }

    static std::string trim(const std::string &text)
    {
        size_t begin = 0, end = text.size();
        while (begin < end && std::isspace(static_cast<unsigned char>(text[begin])))
            begin++;
        while (end > begin && std::isspace(static_cast<unsigned char>(text[end - 1])))
            end--;
        std::string result = text.substr(begin, end - begin);
        if (result.size() >= 2 && result.front() == '"' && result.back() == '"')
            result = result.substr(1, result.size() - 2);
        return result;
    }

    // Text up to the parenthesis that closes the one just read, split at commas
    std::vector<std::string> read_args()
    {
        std::vector<std::string> args;
        std::string current;
        bool quoted = false;
        int depth = 0;
        while (pos_ < text_.size()) {
            char c = text_[pos_++];
            if (quoted) {
                if (c == '"')
                    quoted = false;
                current += c;
                continue;
            }
            if (c == '\\' && pos_ < text_.size() && (text_[pos_] == '\n' || text_[pos_] == '\r')) {
                pos_++;
                continue;
            }
            if (c == '"') {
                quoted = true;
                current += c;
            } else if (c == '(') {
                depth++;
                current += c;
            } else if (c == ')') {
                if (depth == 0) {
                    std::string arg = trim(current);
                    if (!arg.empty() || !args.empty())
                        args.push_back(arg);
                    return args;
                }
                depth--;
                current += c;
            } else if (c == ',' && depth == 0) {
                args.push_back(trim(current));
                current.clear();
            } else {
                current += c;
            }
        }
        error("unterminated argument list");
    }

    std::string read_value()
    {
        std::string value;
        bool quoted = false;
        while (pos_ < text_.size()) {
            char c = text_[pos_];
            if (quoted) {
                pos_++;
                if (c == '"')
                    quoted = false;
                value += c;
                continue;
            }
            if (c == '\\' && pos_ + 1 < text_.size() && (text_[pos_ + 1] == '\n' || text_[pos_ + 1] == '\r')) {
                pos_ += 2;
                continue;
            }
            if (c == ';') {
                pos_++;
                break;
            }
            if (c == '\n' || c == '}')
                break;
            if (c == '"')
                quoted = true;
            value += c;
            pos_++;
        }
        return trim(value);
    }

    void read_statement_after_name(const std::string &name, Group &parent)
    {
        skip_blank();
        if (pos_ >= text_.size())
            error("unexpected end of file");
        char c = text_[pos_];
        if (c == ':') {
            pos_++;
            skip_blank_in_line();
            parent.attributes.emplace_back(name, read_value());
            return;
        }
        if (c != '(')
            error("expected : or (");
        pos_++;
        std::vector<std::string> args = read_args();
        skip_blank();
        if (pos_ < text_.size() && text_[pos_] == '{') {
            pos_++;
            Group group;
            group.type = name;
            group.args = args;
            read_body(group);
            parent.groups.push_back(std::move(group));
            return;
        }
        if (pos_ < text_.size() && text_[pos_] == ';')
            pos_++;
        std::string joined;
        for (size_t i = 0; i < args.size(); i++)
            joined += (i ? "," : "") + args[i];
        parent.attributes.emplace_back(name, joined);
    }

    void skip_blank_in_line()
    {
        while (pos_ < text_.size() && (text_[pos_] == ' ' || text_[pos_] == '\t'))
            pos_++;
    }

    void read_body(Group &group)
    {
        for (;;) {
            skip_blank();
            if (pos_ >= text_.size())
                error("unterminated group");
            if (text_[pos_] == '}') {
                pos_++;
                return;
            }
            if (text_[pos_] == ';') {
                pos_++;
                continue;
            }
            std::string name = read_word();
            read_statement_after_name(name, group);
        }
    }
};

PinDirection parse_direction(const std::string &text, const std::string &context)
{
    if (text == "input")
        return PinDirection::Input;
    if (text == "output")
        return PinDirection::Output;
    if (text == "inout")
        return PinDirection::Inout;
    if (text == "internal")
        return PinDirection::Internal;
    fail("%s: unknown direction %s", context.c_str(), text.c_str());
}

void read_pin(const Group &group, const std::string &name, const std::string &cell, LibCell &result, bool bus)
{
    std::string context = "cell " + cell + " pin " + name;
    LibPin pin;
    pin.name = name;
    pin.is_bus = bus;
    if (auto *value = group.attribute("direction"))
        pin.direction = parse_direction(*value, context);
    else
        fail("%s: no direction", context.c_str());
    if (auto *value = group.attribute("function")) {
        pin.has_function = true;
        pin.function = parse_expr(*value, context);
    }
    if (auto *value = group.attribute("three_state")) {
        pin.has_three_state = true;
        pin.three_state = parse_expr(*value, context);
    }
    if (auto *value = group.attribute("is_pad"))
        pin.is_pad = *value == "true";
    pin.clock_gate_clock = group.attribute("clock_gate_clock_pin") != nullptr;
    pin.clock_gate_enable = group.attribute("clock_gate_enable_pin") != nullptr;
    pin.clock_gate_test = group.attribute("clock_gate_test_pin") != nullptr;
    pin.clock_gate_out = group.attribute("clock_gate_out_pin") != nullptr;
    if (pin.is_pad)
        result.is_pad_cell = true;
    result.pins.push_back(pin);
}

void read_storage(const Group &group, LibStorage &storage, bool latch, const std::string &context)
{
    if (storage.present)
        fail("%s: more than one %s group", context.c_str(), group.type.c_str());
    storage.present = true;
    if (group.args.size() != 2)
        fail("%s: %s group needs two variables", context.c_str(), group.type.c_str());
    storage.state = group.args[0];
    storage.inverted = group.args[1];
    if (latch) {
        auto *data = group.attribute("data_in");
        auto *enable = group.attribute("enable");
        if (!data || !enable)
            fail("%s: latch without data_in or enable", context.c_str());
        storage.data_in = parse_expr(*data, context);
        storage.enable = parse_expr(*enable, context);
    } else {
        auto *next = group.attribute("next_state");
        auto *clock = group.attribute("clocked_on");
        if (!next || !clock)
            fail("%s: ff without next_state or clocked_on", context.c_str());
        storage.next_state = parse_expr(*next, context);
        storage.clocked_on = parse_expr(*clock, context);
    }
    if (auto *value = group.attribute("clear")) {
        storage.has_clear = true;
        storage.clear = parse_expr(*value, context);
    }
    if (auto *value = group.attribute("preset")) {
        storage.has_preset = true;
        storage.preset = parse_expr(*value, context);
    }
    for (const char *unsupported : {"clocked_on_also", "next_state_also"})
        if (group.attribute(unsupported))
            fail("%s: %s is not supported", context.c_str(), unsupported);
}

LibCell read_cell(const Group &group)
{
    LibCell cell;
    if (group.args.size() != 1)
        fail("cell group without a name");
    cell.name = group.args[0];
    std::string context = "cell " + cell.name;
    if (auto *value = group.attribute("clock_gating_integrated_cell"))
        cell.clock_gating = *value;
    for (const auto &sub : group.groups) {
        if (sub.type == "pin") {
            for (const auto &name : sub.args)
                read_pin(sub, name, cell.name, cell, false);
        } else if (sub.type == "bus") {
            for (const auto &name : sub.args)
                read_pin(sub, name, cell.name, cell, true);
        } else if (sub.type == "ff" || sub.type == "ff_bank") {
            if (sub.type == "ff_bank")
                fail("%s: ff_bank is not supported", context.c_str());
            read_storage(sub, cell.ff, false, context);
        } else if (sub.type == "latch" || sub.type == "latch_bank") {
            if (sub.type == "latch_bank")
                fail("%s: latch_bank is not supported", context.c_str());
            read_storage(sub, cell.latch, true, context);
        }
    }
    // Scan pin roles from the test_cell group
    for (const auto &sub : group.groups) {
        if (sub.type != "test_cell")
            continue;
        for (const auto &test_pin : sub.groups) {
            auto *signal = test_pin.attribute("signal_type");
            if (test_pin.type != "pin" || !signal)
                continue;
            for (const auto &name : test_pin.args)
                for (auto &pin : cell.pins)
                    if (pin.name == name)
                        pin.signal_type = *signal;
        }
    }
    if (cell.ff.present && cell.latch.present)
        fail("%s: both ff and latch", context.c_str());
    return cell;
}

} // namespace

const LibPin *LibCell::find_pin(const std::string &pin) const
{
    for (const auto &candidate : pins)
        if (candidate.name == pin)
            return &candidate;
    return nullptr;
}

void Library::read(const std::string &path)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot read %s", path.c_str());
    std::stringstream buffer;
    buffer << file.rdbuf();
    std::string text = buffer.str();
    LibertyReader reader(text, path);
    Group library = reader.read_top();
    size_t count = 0;
    for (const auto &group : library.groups) {
        if (group.type != "cell")
            continue;
        LibCell cell = read_cell(group);
        if (cells_.count(cell.name))
            fail("%s: cell %s defined twice", path.c_str(), cell.name.c_str());
        cells_[cell.name] = std::move(cell);
        count++;
    }
    log_line("liberty: %s, %zu cells", path.c_str(), count);
}

const LibCell *Library::find(const std::string &cell) const
{
    auto it = cells_.find(cell);
    return it == cells_.end() ? nullptr : &it->second;
}
