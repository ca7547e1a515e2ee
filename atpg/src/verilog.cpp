#include "verilog.h"
#include "log.h"

#include <cctype>
#include <fstream>
#include <sstream>

namespace {

struct Token {
    enum Kind { Name, Number, Symbol, End };
    Kind kind = End;
    std::string text;
    int line = 0;
};

class Lexer {
public:
    Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    Token next()
    {
        skip_blank();
        Token token;
        token.line = line_;
        if (pos_ >= text_.size())
            return token;
        char c = text_[pos_];
        if (c == '\\') {
            size_t start = ++pos_;
            while (pos_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[pos_])))
                pos_++;
            token.kind = Token::Name;
            token.text = text_.substr(start, pos_ - start);
            if (token.text.empty())
                fail("%s:%d: empty escaped name", path_.c_str(), line_);
        } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
            size_t start = pos_;
            while (pos_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[pos_])) || text_[pos_] == '_' ||
                                           text_[pos_] == '$'))
                pos_++;
            token.kind = Token::Name;
            token.text = text_.substr(start, pos_ - start);
        } else if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            size_t start = pos_;
            while (pos_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[pos_])) || text_[pos_] == '\'' ||
                                           text_[pos_] == '_'))
                pos_++;
            token.kind = Token::Number;
            token.text = text_.substr(start, pos_ - start);
        } else {
            pos_++;
            token.kind = Token::Symbol;
            token.text = std::string(1, c);
        }
        return token;
    }

private:
    const std::string &text_;
    const std::string &path_;
    size_t pos_ = 0;
    int line_ = 1;

    void skip_blank()
    {
        while (pos_ < text_.size()) {
            char c = text_[pos_];
            if (c == '\n') {
                line_++;
                pos_++;
            } else if (std::isspace(static_cast<unsigned char>(c))) {
                pos_++;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '/') {
                while (pos_ < text_.size() && text_[pos_] != '\n')
                    pos_++;
            } else if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos)
                    fail("%s:%d: unterminated comment", path_.c_str(), line_);
                for (size_t i = pos_; i < end; i++)
                    line_ += text_[i] == '\n';
                pos_ = end + 2;
            } else if (c == '(' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
                fail("%s:%d: attributes (* *) are not supported", path_.c_str(), line_);
            } else {
                break;
            }
        }
    }
};

struct Range {
    bool present = false;
    int msb = 0, lsb = 0;
};

class VerilogReader {
public:
    VerilogReader(const std::string &text, const std::string &path, Netlist &netlist)
        : lexer_(text, path), path_(path), netlist_(netlist)
    {
        advance();
    }

    void read(const std::string &top)
    {
        bool found = false;
        while (token_.kind != Token::End) {
            expect_name("module");
            std::string name = take_name();
            if (name == top) {
                found = true;
                read_module();
            } else {
                skip_module();
            }
        }
        if (!found)
            fail("%s: no module %s", path_.c_str(), top.c_str());
    }

private:
    Lexer lexer_;
    std::string path_;
    Netlist &netlist_;
    Token token_;
    std::map<std::string, Range> vectors_;   // declared buses
    std::map<std::string, int> directions_;  // 1 input, 2 output, 3 inout

    [[noreturn]] void error(const std::string &what)
    {
        fail("%s:%d: %s (at \"%s\")", path_.c_str(), token_.line, what.c_str(), token_.text.c_str());
    }

    void advance() { token_ = lexer_.next(); }

    bool is_symbol(const char *symbol) const { return token_.kind == Token::Symbol && token_.text == symbol; }

    void expect_symbol(const char *symbol)
    {
        if (!is_symbol(symbol))
            error(std::string("expected ") + symbol);
        advance();
    }

    void expect_name(const char *name)
    {
        if (token_.kind != Token::Name || token_.text != name)
            error(std::string("expected ") + name);
        advance();
    }

    std::string take_name()
    {
        if (token_.kind != Token::Name)
            error("expected a name");
        std::string name = token_.text;
        advance();
        return name;
    }

    int take_int()
    {
        if (token_.kind != Token::Number)
            error("expected a number");
        for (char c : token_.text)
            if (!std::isdigit(static_cast<unsigned char>(c)))
                error("expected a plain number");
        int value = std::stoi(token_.text);
        advance();
        return value;
    }

    void skip_module()
    {
        while (token_.kind != Token::End && !(token_.kind == Token::Name && token_.text == "endmodule"))
            advance();
        if (token_.kind == Token::End)
            error("missing endmodule");
        advance();
    }

    Range read_range()
    {
        Range range;
        if (!is_symbol("["))
            return range;
        advance();
        range.present = true;
        range.msb = take_int();
        expect_symbol(":");
        range.lsb = take_int();
        expect_symbol("]");
        return range;
    }

    int net_bit(const std::string &name)
    {
        auto it = netlist_.net_index.find(name);
        if (it != netlist_.net_index.end())
            return it->second;
        error("undeclared net " + name);
    }

    int declare_bit(const std::string &name)
    {
        auto it = netlist_.net_index.find(name);
        if (it != netlist_.net_index.end())
            return it->second;
        int bit = static_cast<int>(netlist_.net_names.size());
        netlist_.net_names.push_back(name);
        netlist_.net_index[name] = bit;
        return bit;
    }

    void declare(const std::string &name, const Range &range)
    {
        if (range.present) {
            auto found = vectors_.find(name);
            if (found != vectors_.end() && (found->second.msb != range.msb || found->second.lsb != range.lsb))
                error("net " + name + " declared with two ranges");
            if (netlist_.net_index.count(name))
                error("bus " + name + " also declared as a scalar");
            vectors_[name] = range;
            int step = range.msb >= range.lsb ? -1 : 1;
            for (int index = range.msb;; index += step) {
                std::string bit = name + "[" + std::to_string(index) + "]";
                declare_bit(bit);
                if (index == range.lsb)
                    break;
            }
        } else {
            if (vectors_.count(name))
                error("scalar " + name + " also declared as a bus");
            declare_bit(name);
        }
    }

    std::vector<std::string> bits_of(const std::string &name)
    {
        auto found = vectors_.find(name);
        if (found == vectors_.end())
            return {name};
        std::vector<std::string> bits;
        const Range &range = found->second;
        int step = range.msb >= range.lsb ? -1 : 1;
        for (int index = range.msb;; index += step) {
            bits.push_back(name + "[" + std::to_string(index) + "]");
            if (index == range.lsb)
                break;
        }
        return bits;
    }

    void read_module()
    {
        std::vector<std::string> port_order;
        if (is_symbol("(")) {
            advance();
            while (!is_symbol(")")) {
                if (token_.kind == Token::Name && (token_.text == "input" || token_.text == "output" || token_.text == "inout"))
                    error("ANSI port declarations are not supported");
                port_order.push_back(take_name());
                if (is_symbol(","))
                    advance();
                else if (!is_symbol(")"))
                    error("expected , or )");
            }
            advance();
        }
        expect_symbol(";");
        while (!(token_.kind == Token::Name && token_.text == "endmodule")) {
            if (token_.kind == Token::End)
                error("missing endmodule");
            if (token_.kind != Token::Name)
                error("expected a statement");
            const std::string keyword = token_.text;
            if (keyword == "input" || keyword == "output" || keyword == "inout" || keyword == "wire") {
                advance();
                if (token_.kind == Token::Name && (token_.text == "wire" || token_.text == "reg"))
                    advance();
                Range range = read_range();
                for (;;) {
                    std::string name = take_name();
                    declare(name, range);
                    if (keyword != "wire")
                        directions_[name] = keyword == "input" ? 1 : keyword == "output" ? 2 : 3;
                    if (is_symbol(",")) {
                        advance();
                        continue;
                    }
                    expect_symbol(";");
                    break;
                }
            } else if (keyword == "assign") {
                advance();
                for (;;) {
                    std::vector<int> lhs = read_expression();
                    expect_symbol("=");
                    std::vector<int> rhs = read_expression();
                    if (lhs.size() != rhs.size())
                        error("assign with different widths");
                    for (size_t i = 0; i < lhs.size(); i++) {
                        if (lhs[i] < 2)
                            error("assign to a constant");
                        netlist_.assigns.emplace_back(lhs[i], rhs[i]);
                    }
                    if (is_symbol(",")) {
                        advance();
                        continue;
                    }
                    expect_symbol(";");
                    break;
                }
            } else if (keyword == "supply0" || keyword == "supply1" || keyword == "reg" || keyword == "tri" ||
                       keyword == "always" || keyword == "initial" || keyword == "parameter" || keyword == "generate") {
                error("unsupported statement " + keyword);
            } else {
                read_instance();
            }
        }
        advance();
        for (const auto &name : port_order) {
            auto direction = directions_.find(name);
            if (direction == directions_.end())
                error("port " + name + " has no direction");
            if (direction->second == 3)
                error("inout port " + name + " is not supported");
            for (const auto &bit : bits_of(name)) {
                PortBit port;
                port.name = bit;
                port.input = direction->second == 1;
                port.output = direction->second == 2;
                port.net = net_bit(bit);
                netlist_.ports.push_back(port);
            }
        }
    }

    // One operand of a connection or an assign, as bits most significant first
    std::vector<int> read_expression()
    {
        std::vector<int> bits;
        if (is_symbol("{")) {
            advance();
            for (;;) {
                std::vector<int> part = read_expression();
                bits.insert(bits.end(), part.begin(), part.end());
                if (is_symbol(",")) {
                    advance();
                    continue;
                }
                expect_symbol("}");
                break;
            }
            return bits;
        }
        if (token_.kind == Token::Number)
            return read_constant();
        std::string name = take_name();
        if (is_symbol("[")) {
            advance();
            int high = take_int();
            int low = high;
            if (is_symbol(":")) {
                advance();
                low = take_int();
            }
            expect_symbol("]");
            if (!vectors_.count(name))
                error("bit select of scalar " + name);
            int step = high >= low ? -1 : 1;
            for (int index = high;; index += step) {
                bits.push_back(net_bit(name + "[" + std::to_string(index) + "]"));
                if (index == low)
                    break;
            }
            return bits;
        }
        for (const auto &bit : bits_of(name))
            bits.push_back(net_bit(bit));
        return bits;
    }

    std::vector<int> read_constant()
    {
        std::string text = token_.text;
        advance();
        size_t quote = text.find('\'');
        if (quote == std::string::npos || quote == 0 || quote + 2 > text.size())
            error("unsupported constant " + text);
        int width = std::stoi(text.substr(0, quote));
        char base = static_cast<char>(std::tolower(static_cast<unsigned char>(text[quote + 1])));
        std::string digits = text.substr(quote + 2);
        std::string binary;
        for (char c : digits) {
            if (c == '_')
                continue;
            if (base == 'b') {
                if (c != '0' && c != '1')
                    error("constant " + text + " has a digit other than 0 or 1");
                binary += c;
            } else if (base == 'h') {
                int value = std::isdigit(static_cast<unsigned char>(c)) ? c - '0' : std::tolower(c) - 'a' + 10;
                if (value < 0 || value > 15)
                    error("bad constant " + text);
                for (int bit = 3; bit >= 0; bit--)
                    binary += ((value >> bit) & 1) ? '1' : '0';
            } else {
                error("unsupported constant base in " + text);
            }
        }
        std::vector<int> bits;
        for (int i = 0; i < width; i++) {
            int from_right = width - 1 - i;
            int index = static_cast<int>(binary.size()) - 1 - from_right;
            bits.push_back(index >= 0 && binary[index] == '1' ? kNetConst1 : kNetConst0);
        }
        return bits;
    }

    void read_instance()
    {
        Instance instance;
        instance.line = token_.line;
        instance.cell = take_name();
        if (is_symbol("#"))
            error("parameters on instances are not supported");
        instance.name = take_name();
        if (is_symbol("["))
            error("instance arrays are not supported");
        expect_symbol("(");
        while (!is_symbol(")")) {
            if (!is_symbol("."))
                error("only named port connections are supported");
            advance();
            Connection connection;
            connection.pin = take_name();
            expect_symbol("(");
            if (!is_symbol(")"))
                connection.bits = read_expression();
            expect_symbol(")");
            instance.connections.push_back(connection);
            if (is_symbol(","))
                advance();
            else if (!is_symbol(")"))
                error("expected , or )");
        }
        advance();
        expect_symbol(";");
        netlist_.instances.push_back(std::move(instance));
    }
};

} // namespace

int Netlist::find_net(const std::string &name) const
{
    auto it = net_index.find(name);
    return it == net_index.end() ? kNetOpen : it->second;
}

Netlist read_verilog(const std::string &path, const std::string &top)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot read %s", path.c_str());
    std::stringstream buffer;
    buffer << file.rdbuf();
    std::string text = buffer.str();
    Netlist netlist;
    netlist.top = top;
    netlist.net_names = {"1'b0", "1'b1"};
    VerilogReader reader(text, path, netlist);
    reader.read(top);
    log_line("netlist: %s, module %s, %zu instances, %zu net bits, %zu port bits", path.c_str(), top.c_str(),
             netlist.instances.size(), netlist.net_names.size() - 2, netlist.ports.size());
    return netlist;
}
