// Liberty Boolean expressions
#pragma once
#include <string>
#include <vector>

struct Expr {
    enum Kind { Const0, Const1, Var, Not, And, Or, Xor };
    Kind kind = Const0;
    std::string name;
    std::vector<Expr> args;
};

Expr parse_expr(const std::string &text, const std::string &context);
std::string expr_text(const Expr &expr);
void expr_variables(const Expr &expr, std::vector<std::string> &names);
// Value of the expression with every variable looked up by index in names.
bool eval_expr(const Expr &expr, const std::vector<std::string> &names, unsigned bits);
