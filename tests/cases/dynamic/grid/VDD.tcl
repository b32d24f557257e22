set ::so::sources [list [list "TopMetal1" [list "46000" "0" "54000" "5000"]] [list "TopMetal1" [list "46000" "55480" "54000" "60480"]]]
