b5d352fc69d977cbbf157330a751dfbe2bfc652aac11debb2794822fc53a6fe4  build/grimsby_ifu/6_final.def
