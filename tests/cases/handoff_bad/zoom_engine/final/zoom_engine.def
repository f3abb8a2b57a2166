VERSION 5.8 ;
DESIGN zoom_engine ;
END DESIGN
