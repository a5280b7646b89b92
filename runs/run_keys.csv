run,level,commit,item,value
R8,quant,2d87864,place.def,579bbafc4ed288fdc05a22034a8c5624abafb5dc39b1fb875021ef35f15d120e
R8,quant,2d87864,final.def,96f05f7b8b1af84eb7b4b01d816cc4b94a74825277617a0775c4af39296b2438
R8,quant,2d87864,final.gds,d28263d8bdb6b0bbea22559a9fd4b9a0f1c485ec68cad48a4a9f99bb677f3a70
R10,aenc,2d87864,place.def,f04bbbb6dd4ec57bc339a34b2293d09b04d5770a3e9f33c744bda32a3e948e81
R10,aenc,2d87864,final.def,5afb30a8624d29e964f68236d50b1e6beb134b971daca7aeb7087aad09868881
R10,aenc,2d87864,final.gds,94153b81ba1b6a6b307406ca4a2a86e6d7d28e91be2698f6d30c81ab90b1673e
S21,quant,2d87864,layout,R8
S21,quant,2d87864,report.json,b00d21f31ddcbd813cc250f199c75fe78b64ba3822d95071386eb6347e1be303
S22,aenc,2d87864,layout,R10
S22,aenc,2d87864,report.json,2978ab49a48a835014e506278a7afa34f68acb914adaae518022c4c2da74815f
S25,quant,2d87864,layout,R8
S25,quant,2d87864,report.json,ecfdbf1570bb509a31e042c5fb76bcfa94bcb4b87ace55788070047362c9235f
S26,aenc,2d87864,layout,R10
S26,aenc,2d87864,report.json,f1aca0858d9144546a46003134e83dc90626e069e55f35f28925f23f87b2aa3a
R11,aenc,b0f1cad,place.def,8d7eb36cbc1c1e5ca68cbdcab6699f7ca08972242570c4b601a7b0e3bcdb05ef
R11,aenc,b0f1cad,final.def,4165db17dccc9e2b73dc292c03ab72a167dc1a5e12946d2c9a279c5bf48708e0
R11,aenc,b0f1cad,final.gds,01426a9a8a53ed69338cb7ec788d83efdba34d406ed78f9840fd184657a3ace1
S32,aenc,b0f1cad,layout,R11
S32,aenc,b0f1cad,report.json,9b1cfae78d7790383a36a13e0d9c704ae902da74dcbc3539c910e8a85884ff1a
R17,aenc,affee61,place.def,8d7eb36cbc1c1e5ca68cbdcab6699f7ca08972242570c4b601a7b0e3bcdb05ef
R17,aenc,affee61,final.def,e558aeca4e9b7b3220671a6c32b2794a2b8ab95cd2da3fd98ff72e210a453651
R17,aenc,affee61,final.gds,4a8634d6dc092dc0fec6744366b3f0b1ed07a50fe58b3c1cef0e020148dc1f48
