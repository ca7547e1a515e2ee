#include "expr.h"
#include "log.h"

#include <algorithm>
#include <cctype>

namespace {

// Precedence from loosest: OR (+ |), AND (* & or juxtaposition), XOR (^),
// then the prefix ! and the postfix '.
class ExprParser {
public:
    ExprParser(const std::string &text, const std::string &context) : text_(text), context_(context) {}

    Expr parse()
    {
        Expr result = parse_or();
        skip_space();
        if (pos_ != text_.size())
            error("unexpected text");
        return result;
    }

private:
    const std::string &text_;
    const std::string &context_;
    size_t pos_ = 0;

    [[noreturn]] void error(const char *what)
    {
        fail("%s: %s at column %zu of expression \"%s\"", context_.c_str(), what, pos_ + 1, text_.c_str());
    }

    void skip_space()
    {
        while (pos_ < text_.size() && std::isspace(static_cast<unsigned char>(text_[pos_])))
            pos_++;
    }

    char peek()
    {
        skip_space();
        return pos_ < text_.size() ? text_[pos_] : '\0';
    }

    static bool starts_operand(char c)
    {
        return std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '(' || c == '!';
    }

    static Expr combine(Expr::Kind kind, std::vector<Expr> terms)
    {
        if (terms.size() == 1)
            return terms[0];
        Expr result;
        result.kind = kind;
        for (auto &term : terms) {
            if (term.kind == kind)
                result.args.insert(result.args.end(), term.args.begin(), term.args.end());
            else
                result.args.push_back(term);
        }
        return result;
    }

    Expr parse_or()
    {
        std::vector<Expr> terms{parse_and()};
        while (peek() == '+' || peek() == '|') {
            pos_++;
            terms.push_back(parse_and());
        }
        return combine(Expr::Or, terms);
    }

    Expr parse_and()
    {
        std::vector<Expr> terms{parse_xor()};
        for (;;) {
            char c = peek();
            if (c == '*' || c == '&') {
                pos_++;
                terms.push_back(parse_xor());
            } else if (starts_operand(c)) {
                terms.push_back(parse_xor());
            } else {
                break;
            }
        }
        return combine(Expr::And, terms);
    }

    Expr parse_xor()
    {
        std::vector<Expr> terms{parse_unary()};
        while (peek() == '^') {
            pos_++;
            terms.push_back(parse_unary());
        }
        return combine(Expr::Xor, terms);
    }

    Expr parse_unary()
    {
        char c = peek();
        Expr result;
        if (c == '!') {
            pos_++;
            Expr inner = parse_unary();
            result.kind = Expr::Not;
            result.args.push_back(inner);
        } else if (c == '(') {
            pos_++;
            result = parse_or();
            if (peek() != ')')
                error("missing )");
            pos_++;
        } else if (std::isalnum(static_cast<unsigned char>(c)) || c == '_') {
            size_t start = pos_;
            while (pos_ < text_.size() && (std::isalnum(static_cast<unsigned char>(text_[pos_])) || text_[pos_] == '_' ||
                                           text_[pos_] == '[' || text_[pos_] == ']'))
                pos_++;
            std::string word = text_.substr(start, pos_ - start);
            if (word == "0" || word == "1") {
                result.kind = word == "1" ? Expr::Const1 : Expr::Const0;
            } else {
                if (std::isdigit(static_cast<unsigned char>(word[0])))
                    error("bad name");
                result.kind = Expr::Var;
                result.name = word;
            }
        } else {
            error("expected an operand");
        }
        while (peek() == '\'') {
            pos_++;
            Expr inner = result;
            result = Expr();
            result.kind = Expr::Not;
            result.args.push_back(inner);
        }
        return result;
    }
};

} // namespace

Expr parse_expr(const std::string &text, const std::string &context)
{
    ExprParser parser(text, context);
    return parser.parse();
}

std::string expr_text(const Expr &expr)
{
    switch (expr.kind) {
    case Expr::Const0:
        return "0";
    case Expr::Const1:
        return "1";
    case Expr::Var:
        return expr.name;
    case Expr::Not:
        return "!" + expr_text(expr.args[0]);
    default:
        break;
    }
    const char *op = expr.kind == Expr::And ? "*" : expr.kind == Expr::Or ? "+" : "^";
    std::string text = "(";
    for (size_t i = 0; i < expr.args.size(); i++) {
        if (i)
            text += op;
        text += expr_text(expr.args[i]);
    }
    return text + ")";
}

void expr_variables(const Expr &expr, std::vector<std::string> &names)
{
    if (expr.kind == Expr::Var) {
        if (std::find(names.begin(), names.end(), expr.name) == names.end())
            names.push_back(expr.name);
        return;
    }
    for (const auto &arg : expr.args)
        expr_variables(arg, names);
}

bool eval_expr(const Expr &expr, const std::vector<std::string> &names, unsigned bits)
{
    switch (expr.kind) {
    case Expr::Const0:
        return false;
    case Expr::Const1:
        return true;
    case Expr::Var: {
        auto it = std::find(names.begin(), names.end(), expr.name);
        if (it == names.end())
            fail("variable %s has no value", expr.name.c_str());
        return (bits >> (it - names.begin())) & 1;
    }
    case Expr::Not:
        return !eval_expr(expr.args[0], names, bits);
    case Expr::And:
        for (const auto &arg : expr.args)
            if (!eval_expr(arg, names, bits))
                return false;
        return true;
    case Expr::Or:
        for (const auto &arg : expr.args)
            if (eval_expr(arg, names, bits))
                return true;
        return false;
    case Expr::Xor: {
        bool value = false;
        for (const auto &arg : expr.args)
            value ^= eval_expr(arg, names, bits);
        return value;
    }
    }
    return false;
}
