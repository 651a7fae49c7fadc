7a970edf99a5511419643bc659d78207fb123e1ae795aaaf8872809ebabeb331  build/route/tsn_bridge.final.def
f84b17f4ebe6128cf535440c9a223cb971d64943e7d26bcc06eb33f1718eb0b9  build/eco/tsn_bridge.eco.def
